# Bad input for clock_report: the layout has no core_clk port, so the constraints define no core_clk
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
- ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 10800 ) N ;
END PINS
NETS 1 ;
- ring_clk ( PIN ring_clk ) ( flop_0 CLK ) ;
END NETS
END DESIGN
