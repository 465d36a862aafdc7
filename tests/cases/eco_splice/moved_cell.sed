# fails with: COMPONENTS differ before and after the route
s/u_b INVx1_ASAP7_75t_R + PLACED ( 5000 1000 )/u_b INVx1_ASAP7_75t_R + PLACED ( 5200 1000 )/
