# fails with: net mid has other pins after the route
s/^    - mid ( u_a Y ) ( u_b A ) + USE SIGNAL$/    - mid ( u_a Y ) + USE SIGNAL/
