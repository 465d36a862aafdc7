# Flow settings with signals routed on M1, the cells' pin layer, below the lowest signal layer of M2
source [file dirname [info script]]/../../../flow/settings.tcl
set signal_layers M1-M7
