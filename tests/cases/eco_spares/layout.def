VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gypsum_qm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
TRACKS Y 45 DO 370 STEP 270 LAYER M2 ;
TRACKS Y 81 DO 370 STEP 270 LAYER M2 ;
TRACKS Y 117 DO 370 STEP 270 LAYER M2 ;
TRACKS Y 153 DO 370 STEP 270 LAYER M2 ;
TRACKS Y 189 DO 370 STEP 270 LAYER M2 ;
TRACKS Y 225 DO 370 STEP 270 LAYER M2 ;
COMPONENTS 12 ;
    - u_ring.u_registers.count_q SDFHx1_ASAP7_75t_R + PLACED ( 20000 20250 ) N ;
    - u_ring.response_q SDFHx1_ASAP7_75t_R + PLACED ( 30000 20250 ) N ;
    - u_ring.access_valid_q SDFHx1_ASAP7_75t_R + PLACED ( 20000 30240 ) FS ;
    - spare_d01_tie0 TIELOx1_ASAP7_75t_R + FIXED ( 24000 24840 ) N ;
    - spare_d01_AND2_1 AND2x2_ASAP7_75t_R + FIXED ( 25000 24840 ) N ;
    - spare_d01_AO32_1 AO32x1_ASAP7_75t_R + FIXED ( 26000 24840 ) N ;
    - spare_d01_SDFH_1 SDFHx1_ASAP7_75t_R + FIXED ( 27000 24840 ) N ;
    - spare_g01_tie0 TIELOx1_ASAP7_75t_R + FIXED ( 150000 70200 ) N ;
    - spare_g01_AND2_1 AND2x2_ASAP7_75t_R + FIXED ( 151000 70200 ) N ;
    - spare_g01_AO32_1 AO32x1_ASAP7_75t_R + FIXED ( 152000 70200 ) N ;
    - spare_g01_SDFH_1 SDFHx1_ASAP7_75t_R + FIXED ( 153000 70200 ) N ;
    - spare_g01_OA332_1 OA332x1_ASAP7_75t_R + FIXED ( 154000 70200 ) N ;
END COMPONENTS
PINS 1 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK ;
END PINS
SPECIALNETS 0 ;
END SPECIALNETS
NETS 9 ;
    - core_clk ( PIN core_clk ) ( u_ring.u_registers.count_q CLK ) ( u_ring.response_q CLK ) ( u_ring.access_valid_q CLK )
      ( spare_d01_SDFH_1 CLK ) ( spare_g01_SDFH_1 CLK ) + USE CLOCK ;
    - count_qn ( u_ring.u_registers.count_q QN ) ( u_ring.response_q SI ) ;
    - valid_qn ( u_ring.access_valid_q QN ) ( u_ring.u_registers.count_q SI ) ;
    - response_d ( u_ring.response_q D ) ;
    - spare_d01_low ( spare_d01_tie0 L ) ( spare_d01_AND2_1 A ) ( spare_d01_AND2_1 B ) ( spare_d01_AO32_1 A1 )
      ( spare_d01_AO32_1 A2 ) ( spare_d01_AO32_1 A3 ) ( spare_d01_AO32_1 B1 ) ( spare_d01_AO32_1 B2 ) ( spare_d01_SDFH_1 D ) ;
    - spare_d01_chain ( spare_d01_SDFH_1 QN ) ( u_ring.access_valid_q SI ) ;
    - spare_g01_low ( spare_g01_tie0 L ) ( spare_g01_AND2_1 A ) ( spare_g01_AND2_1 B ) ( spare_g01_AO32_1 A1 )
      ( spare_g01_AO32_1 A2 ) ( spare_g01_AO32_1 A3 ) ( spare_g01_AO32_1 B1 ) ( spare_g01_AO32_1 B2 ) ( spare_g01_SDFH_1 D )
      ( spare_g01_OA332_1 A1 ) ( spare_g01_OA332_1 A2 ) ( spare_g01_OA332_1 A3 ) ( spare_g01_OA332_1 B1 ) ( spare_g01_OA332_1 B2 )
      ( spare_g01_OA332_1 B3 ) ( spare_g01_OA332_1 C1 ) ( spare_g01_OA332_1 C2 ) ;
    - spare_g01_chain ( spare_g01_SDFH_1 QN ) ( u_ring.u_registers.count_q D ) ;
    - scan_en ( u_ring.u_registers.count_q SE ) ( u_ring.response_q SE ) ( u_ring.access_valid_q SE ) ( spare_d01_SDFH_1 SE )
      ( spare_g01_SDFH_1 SE ) ;
END NETS
END DESIGN
