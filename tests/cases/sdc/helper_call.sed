# fails at source
1a\
source /opt/signoff/sdc.tcl
