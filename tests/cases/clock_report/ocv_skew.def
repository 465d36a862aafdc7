# Bad input for clock_report, written by make_ocv_skew.py 11 8: core_clk reaches two flops through 11 buffers and two flops and a spare flop through 8; midway arrivals lie within the skew limit, late against early arrivals with the 5% OCV do not
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gypsum_qm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 38080 43200 ) ;
COMPONENTS 25 ;
- root BUFx4_ASAP7_75t_R + PLACED ( 1080 10800 ) N ;
- deep_0 BUFx2_ASAP7_75t_R + PLACED ( 2160 10800 ) N ;
- deep_1 BUFx2_ASAP7_75t_R + PLACED ( 4320 10800 ) N ;
- deep_2 BUFx2_ASAP7_75t_R + PLACED ( 6480 10800 ) N ;
- deep_3 BUFx2_ASAP7_75t_R + PLACED ( 8640 10800 ) N ;
- deep_4 BUFx2_ASAP7_75t_R + PLACED ( 10800 10800 ) N ;
- deep_5 BUFx2_ASAP7_75t_R + PLACED ( 12960 10800 ) N ;
- deep_6 BUFx2_ASAP7_75t_R + PLACED ( 15120 10800 ) N ;
- deep_7 BUFx2_ASAP7_75t_R + PLACED ( 17280 10800 ) N ;
- deep_8 BUFx2_ASAP7_75t_R + PLACED ( 19440 10800 ) N ;
- deep_9 BUFx2_ASAP7_75t_R + PLACED ( 21600 10800 ) N ;
- deep_10 BUFx2_ASAP7_75t_R + PLACED ( 23760 10800 ) N ;
- deep_flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 25920 10800 ) N ;
- deep_flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 28080 10800 ) N ;
- shallow_0 BUFx2_ASAP7_75t_R + PLACED ( 2160 32400 ) N ;
- shallow_1 BUFx2_ASAP7_75t_R + PLACED ( 4320 32400 ) N ;
- shallow_2 BUFx2_ASAP7_75t_R + PLACED ( 6480 32400 ) N ;
- shallow_3 BUFx2_ASAP7_75t_R + PLACED ( 8640 32400 ) N ;
- shallow_4 BUFx2_ASAP7_75t_R + PLACED ( 10800 32400 ) N ;
- shallow_5 BUFx2_ASAP7_75t_R + PLACED ( 12960 32400 ) N ;
- shallow_6 BUFx2_ASAP7_75t_R + PLACED ( 15120 32400 ) N ;
- shallow_7 BUFx2_ASAP7_75t_R + PLACED ( 17280 32400 ) N ;
- shallow_flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 19440 32400 ) N ;
- shallow_flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 21600 32400 ) N ;
- spare_g00_SDFH_1 SDFHx1_ASAP7_75t_R + PLACED ( 23760 32400 ) N ;
END COMPONENTS
PINS 1 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 10800 ) N ;
END PINS
NETS 21 ;
- core_clk ( PIN core_clk ) ( root A ) ;
- root_net ( root Y ) ( deep_0 A ) ( shallow_0 A ) ;
- deep_net_1 ( deep_0 Y ) ( deep_1 A ) ;
- deep_net_2 ( deep_1 Y ) ( deep_2 A ) ;
- deep_net_3 ( deep_2 Y ) ( deep_3 A ) ;
- deep_net_4 ( deep_3 Y ) ( deep_4 A ) ;
- deep_net_5 ( deep_4 Y ) ( deep_5 A ) ;
- deep_net_6 ( deep_5 Y ) ( deep_6 A ) ;
- deep_net_7 ( deep_6 Y ) ( deep_7 A ) ;
- deep_net_8 ( deep_7 Y ) ( deep_8 A ) ;
- deep_net_9 ( deep_8 Y ) ( deep_9 A ) ;
- deep_net_10 ( deep_9 Y ) ( deep_10 A ) ;
- deep_leaf ( deep_10 Y ) ( deep_flop_0 CLK ) ( deep_flop_1 CLK ) ;
- shallow_net_1 ( shallow_0 Y ) ( shallow_1 A ) ;
- shallow_net_2 ( shallow_1 Y ) ( shallow_2 A ) ;
- shallow_net_3 ( shallow_2 Y ) ( shallow_3 A ) ;
- shallow_net_4 ( shallow_3 Y ) ( shallow_4 A ) ;
- shallow_net_5 ( shallow_4 Y ) ( shallow_5 A ) ;
- shallow_net_6 ( shallow_5 Y ) ( shallow_6 A ) ;
- shallow_net_7 ( shallow_6 Y ) ( shallow_7 A ) ;
- shallow_leaf ( shallow_7 Y ) ( shallow_flop_0 CLK ) ( shallow_flop_1 CLK ) ( spare_g00_SDFH_1 CLK ) ;
END NETS
END DESIGN
