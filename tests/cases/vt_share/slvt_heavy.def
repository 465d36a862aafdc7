# Bad input for vt_share: three of the four logic cells are SLVT
VERSION 5.8 ;
DESIGN gypsum_qm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 21600 ) ;
COMPONENTS 6 ;
- buffer_0 BUFx2_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
- buffer_1 BUFx2_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
- inverter_0 INVx1_ASAP7_75t_SL + PLACED ( 3240 1080 ) N ;
- flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
- tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 1080 ) N ;
- fill_0 FILLER_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
END COMPONENTS
END DESIGN
