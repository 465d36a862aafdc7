VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
VIAS 2 ;
    - VIA12_A + RECT M1 ( -10 -10 ) ( 10 10 ) + RECT V1 ( -9 -9 ) ( 9 9 ) + RECT M2 ( -10 -10 ) ( 10 10 ) ;
    - VIA23_B + RECT M2 ( -10 -10 ) ( 10 10 ) + RECT V2 ( -9 -9 ) ( 9 9 ) + RECT M3 ( -10 -10 ) ( 10 10 ) ;
END VIAS
COMPONENTS 2 ;
    - u_a INVx1_ASAP7_75t_R + PLACED ( 1000 1000 ) N ;
    - u_b INVx1_ASAP7_75t_R + PLACED ( 5000 1000 ) N ;
END COMPONENTS
PINS 1 ;
    - in + NET in + DIRECTION INPUT + USE SIGNAL ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER ;
    - in ( PIN in ) ( u_a A ) + USE SIGNAL
      + ROUTED M2 20 + SHAPE STRIPE ( 0 1100 ) ( 1100 1100 ) ;
END SPECIALNETS
NETS 2 ;
    - mid ( u_a Y ) ( u_b A ) + USE SIGNAL
      + ROUTED M2 ( 1100 1100 ) ( 5000 1100 ) VIA23_B ;
    - out\[0\] ( u_b Y ) + USE SIGNAL
      + ROUTED M2 ( 5100 1100 ) ( 6000 1100 ) ;
END NETS
END DESIGN
