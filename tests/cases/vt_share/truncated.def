# Bad input for vt_share: the COMPONENTS section is cut off after two of its three entries
VERSION 5.8 ;
DESIGN gypsum_qm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 21600 ) ;
COMPONENTS 3 ;
- buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
- buffer_1 BUFx2_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
