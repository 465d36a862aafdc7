# Picture of a layout with its spare cells marked, for openroad:
# PICTURE_DEF=final.def PICTURE_PNG=out.png openroad -exit scripts/spares/picture.tcl
source [file dirname [info script]]/../../flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Wires and supplies hide the cells at this scale; the spares are highlighted over the cell outlines.
set count [select -type Inst -name "${spare_prefix}*" -highlight 0]
puts "picture: $count spare cells highlighted"
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false}]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V0 V1 V2 V3 V4 V5 V6 V7 V8 V9 Pad} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -width 1400 {*}$options $::env(PICTURE_PNG)
exit
