# Final layout of gypsum_qm: database, DEF, netlist, GDS and a picture

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/query.tcl
set out $::env(FLOW_OUT)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $::env(FLOW_DB)
set block [ord::get_db_block]

# Checks
# Every row must end up filled, so a gap left by a late repair stops the stage here rather than in the decks.
global_connect
check_placement -verbose
set fill_count 0
set tap_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DECAP* $master] || [string match FILLER* $master]} {
    incr fill_count
  } elseif {$master eq $tap_cell} {
    incr tap_count
  }
}
if {!$fill_count || !$tap_count} {
  error "finish: $fill_count fill cells and $tap_count taps"
}
set core_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set core_area [expr {$core_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
puts [format "finish: %d fill cells, %d taps, rows %.1f%% covered" $fill_count $tap_count [expr {100.0 * $cell_area / $core_area}]]
if {$cell_area < 0.999 * $core_area} {
  error [format "finish: cells cover only %.1f%% of the rows" [expr {100.0 * $cell_area / $core_area}]]
}

write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v

# GDS
# KLayout reads the DEF with the platform's technology and layer map. Its LEF paths are written out in full,
# because relative ones count from the DEF's folder, and a GDS streamed without them loses its vias.
# The fake macros have no layout, so their cells may stay empty.
set template [open $platform_dir/KLayout/asap7.lyt]
set technology [read $template]
close $template
set lef_entries [join [lmap lef [concat [list $tech_lef] $cell_lefs $macro_lefs] { format <lef-files>%s</lef-files> [file normalize $lef] }] ""]
regsub {<lef-files>.*?</lef-files>} $technology $lef_entries technology
set lyt_file $out/6_final.lyt
set lyt [open $lyt_file w]
puts -nonewline $lyt $technology
close $lyt
set cell_gds [lmap vt {R L SL} { format %s/gds/asap7sc7p5t_28_%s_220121a.gds $platform_dir $vt }]
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz -rd design_name=$design_name -rd in_def=[file normalize $out/6_final.def] \
  -rd in_files=[join $cell_gds] -rd seal_file= -rd out_file=[file normalize $out/6_final.gds] \
  -rd tech_file=[file normalize $lyt_file] -rd layer_map= -r $::env(FLOW_HOME)/util/def2stream.py \
  > $out/6_final_gds.log 2>@1
puts "finish: wrote $out/6_final.gds"

# Picture
# The router's database has no drawing of its own, so OpenROAD draws the DEF, without the supply nets.
set picture_script $out/6_final_picture.tcl
set picture [open $picture_script w]
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  puts $picture [list read_lef $lef]
}
puts $picture [list read_def [file normalize $out/6_final.def]]
puts $picture [list save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  [file normalize $out/6_final.png]]
close $picture
set ::env(QT_QPA_PLATFORM) offscreen
exec openroad -no_init -no_splash -threads 4 -exit $picture_script > $out/6_final_picture.log 2>@1
puts "finish: wrote $out/6_final.png"
