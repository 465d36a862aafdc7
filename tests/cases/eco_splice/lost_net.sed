# fails with: routed nets differ from the placed DEF's unheld nets
/^    - out\\\[0\\\] ( u_b Y ) + USE SIGNAL$/,/;$/d
