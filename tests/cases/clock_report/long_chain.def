# Bad input for clock_report: core_clk reaches its four flops through 24 small buffers, so insertion is far over 350 ps
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gypsum_qm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 560520 21600 ) ;
COMPONENTS 28 ;
- chain_0 BUFx2_ASAP7_75t_R + PLACED ( 1080 10800 ) N ;
- chain_1 BUFx2_ASAP7_75t_R + PLACED ( 22680 10800 ) N ;
- chain_2 BUFx2_ASAP7_75t_R + PLACED ( 44280 10800 ) N ;
- chain_3 BUFx2_ASAP7_75t_R + PLACED ( 65880 10800 ) N ;
- chain_4 BUFx2_ASAP7_75t_R + PLACED ( 87480 10800 ) N ;
- chain_5 BUFx2_ASAP7_75t_R + PLACED ( 109080 10800 ) N ;
- chain_6 BUFx2_ASAP7_75t_R + PLACED ( 130680 10800 ) N ;
- chain_7 BUFx2_ASAP7_75t_R + PLACED ( 152280 10800 ) N ;
- chain_8 BUFx2_ASAP7_75t_R + PLACED ( 173880 10800 ) N ;
- chain_9 BUFx2_ASAP7_75t_R + PLACED ( 195480 10800 ) N ;
- chain_10 BUFx2_ASAP7_75t_R + PLACED ( 217080 10800 ) N ;
- chain_11 BUFx2_ASAP7_75t_R + PLACED ( 238680 10800 ) N ;
- chain_12 BUFx2_ASAP7_75t_R + PLACED ( 260280 10800 ) N ;
- chain_13 BUFx2_ASAP7_75t_R + PLACED ( 281880 10800 ) N ;
- chain_14 BUFx2_ASAP7_75t_R + PLACED ( 303480 10800 ) N ;
- chain_15 BUFx2_ASAP7_75t_R + PLACED ( 325080 10800 ) N ;
- chain_16 BUFx2_ASAP7_75t_R + PLACED ( 346680 10800 ) N ;
- chain_17 BUFx2_ASAP7_75t_R + PLACED ( 368280 10800 ) N ;
- chain_18 BUFx2_ASAP7_75t_R + PLACED ( 389880 10800 ) N ;
- chain_19 BUFx2_ASAP7_75t_R + PLACED ( 411480 10800 ) N ;
- chain_20 BUFx2_ASAP7_75t_R + PLACED ( 433080 10800 ) N ;
- chain_21 BUFx2_ASAP7_75t_R + PLACED ( 454680 10800 ) N ;
- chain_22 BUFx2_ASAP7_75t_R + PLACED ( 476280 10800 ) N ;
- chain_23 BUFx2_ASAP7_75t_R + PLACED ( 497880 10800 ) N ;
- flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 519480 10800 ) N ;
- flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 521640 10800 ) N ;
- flop_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 523800 10800 ) N ;
- flop_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 525960 10800 ) N ;
END COMPONENTS
PINS 1 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 10800 ) N ;
END PINS
NETS 25 ;
- core_clk ( PIN core_clk ) ( chain_0 A ) ;
- chain_net_1 ( chain_0 Y ) ( chain_1 A ) ;
- chain_net_2 ( chain_1 Y ) ( chain_2 A ) ;
- chain_net_3 ( chain_2 Y ) ( chain_3 A ) ;
- chain_net_4 ( chain_3 Y ) ( chain_4 A ) ;
- chain_net_5 ( chain_4 Y ) ( chain_5 A ) ;
- chain_net_6 ( chain_5 Y ) ( chain_6 A ) ;
- chain_net_7 ( chain_6 Y ) ( chain_7 A ) ;
- chain_net_8 ( chain_7 Y ) ( chain_8 A ) ;
- chain_net_9 ( chain_8 Y ) ( chain_9 A ) ;
- chain_net_10 ( chain_9 Y ) ( chain_10 A ) ;
- chain_net_11 ( chain_10 Y ) ( chain_11 A ) ;
- chain_net_12 ( chain_11 Y ) ( chain_12 A ) ;
- chain_net_13 ( chain_12 Y ) ( chain_13 A ) ;
- chain_net_14 ( chain_13 Y ) ( chain_14 A ) ;
- chain_net_15 ( chain_14 Y ) ( chain_15 A ) ;
- chain_net_16 ( chain_15 Y ) ( chain_16 A ) ;
- chain_net_17 ( chain_16 Y ) ( chain_17 A ) ;
- chain_net_18 ( chain_17 Y ) ( chain_18 A ) ;
- chain_net_19 ( chain_18 Y ) ( chain_19 A ) ;
- chain_net_20 ( chain_19 Y ) ( chain_20 A ) ;
- chain_net_21 ( chain_20 Y ) ( chain_21 A ) ;
- chain_net_22 ( chain_21 Y ) ( chain_22 A ) ;
- chain_net_23 ( chain_22 Y ) ( chain_23 A ) ;
- leaf ( chain_23 Y ) ( flop_0 CLK ) ( flop_1 CLK ) ( flop_2 CLK ) ( flop_3 CLK ) ;
END NETS
END DESIGN
