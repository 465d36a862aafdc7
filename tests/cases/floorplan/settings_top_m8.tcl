# Flow settings with signals routed up to M8, one layer above the specification's limit
source [file dirname [info script]]/../../../flow/settings.tcl
set signal_layers M1-M8
