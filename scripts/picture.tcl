# Picture of a placed DEF with its cell density, for openroad:
# PICTURE_DEF=placed.def PICTURE_PNG=out.png openroad -exit scripts/picture.tcl
source [file dirname [info script]]/../flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Supply nets and routing layers hide the cells at this scale, so the density map stands in for them.
set options [list -display_option {{Heat Maps/Placement Density} true} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false}]
foreach layer {M1 M2 M5 M6 M7 M8 M9} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -resolution 0.6 {*}$options $::env(PICTURE_PNG)
