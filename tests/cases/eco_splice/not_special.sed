# fails with: held nets not special after the route
s/^    - in ( PIN in ) ( u_a A ) + USE SIGNAL$/    - in_renamed ( PIN in ) ( u_a A ) + USE SIGNAL/
