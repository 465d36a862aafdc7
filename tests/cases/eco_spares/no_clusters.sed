# The dense cluster beside the register block is taken away: its cells and its tie and chain nets.
/^    - spare_d01_low /,/;$/d
/^    - spare_d01_/d
s/( spare_d01_SDFH_1 [A-Z]* ) //g
s/^COMPONENTS 12 ;/COMPONENTS 8 ;/
s/^NETS 9 ;/NETS 7 ;/
