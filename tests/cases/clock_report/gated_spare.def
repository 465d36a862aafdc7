# Bad input for clock_report: core_clk reaches two flops through one buffer, within the limits, but its spare flop hangs behind a clock gate
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gypsum_qm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 21600 ) ;
COMPONENTS 5 ;
- leaf_buffer BUFx4_ASAP7_75t_R + PLACED ( 1080 10800 ) N ;
- flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 10800 ) N ;
- flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 9720 10800 ) N ;
- gate ICGx1_ASAP7_75t_R + PLACED ( 5400 5400 ) N ;
- spare_g00_SDFH_1 SDFHx1_ASAP7_75t_R + PLACED ( 9720 5400 ) N ;
END COMPONENTS
PINS 1 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 10800 ) N ;
END PINS
NETS 3 ;
- core_clk ( PIN core_clk ) ( leaf_buffer A ) ;
- leaf ( leaf_buffer Y ) ( flop_0 CLK ) ( flop_1 CLK ) ( gate CLK ) ;
- gated ( gate GCLK ) ( spare_g00_SDFH_1 CLK ) ;
END NETS
END DESIGN
