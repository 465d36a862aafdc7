# Bad input for lane_report: the layout has none of the lane ports
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gypsum_qm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 21600 ) ;
COMPONENTS 1 ;
- flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 10800 ) N ;
END COMPONENTS
PINS 1 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 10800 ) N ;
END PINS
NETS 1 ;
- core_clk ( PIN core_clk ) ( flop_0 CLK ) ;
END NETS
END DESIGN
