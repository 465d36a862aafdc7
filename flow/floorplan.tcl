# Floorplan of gypsum_qm

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/query.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sizes from the synthesized netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The outline is fixed (settings); the utilization that the netlist gets in it is reported.
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set notch_width [expr {$notch_sites * $site_width}]
set notch_height [expr {$notch_rows * $row_height}]
set l_area [expr {$core_width * $core_height - $notch_width * $notch_height}]
set l_utilization [expr {($cell_area + $macro_area) / $l_area}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, L core %.0f um2, utilization %.1f%% (derived at %.0f%%), box %.2f x %.2f um, notch %.2f x %.2f um" \
  $cell_area $macro_area $l_area [expr {100 * $l_utilization}] [expr {100 * $utilization}] $core_width $core_height $notch_width $notch_height]
if {$l_utilization > $utilization_ceiling} {
  error [format "floorplan: utilization %.1f%% over the L is above the ceiling of %.0f%%" [expr {100 * $l_utilization}] [expr {100 * $utilization_ceiling}]]
}

# Die and core polygons, counter-clockwise from the south-west corner
set m $core_margin
set die_width [expr {$core_width + 2 * $m}]
set die_height [expr {$core_height + 2 * $m}]
set inner_x [expr {$die_width - $notch_width - $m}]
set inner_y [expr {$notch_height + $m}]
set die_polygon [list 0 0 $inner_x 0 $inner_x $inner_y $die_width $inner_y $die_width $die_height 0 $die_height]
set core_polygon [list $m $m [expr {$inner_x - $m}] $m [expr {$inner_x - $m}] [expr {$inner_y + $m}] \
  [expr {$die_width - $m}] [expr {$inner_y + $m}] [expr {$die_width - $m}] [expr {$die_height - $m}] $m [expr {$die_height - $m}]]
initialize_floorplan -die_area $die_polygon -core_area $core_polygon -site $site
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Scan flops
source [file dirname [info script]]/scan.tcl
swap_scan_flops

# Macros
# The link strips stand in a row from the south-west corner, mirrored so that their pins face east.
set west [expr {$m}]
set south [expr {$m}]
set north [expr {$die_height - $m}]
set east [expr {$die_width - $m}]
set x $west
foreach slice {0 1 2 3} {
  set inst [slice_macro $slice fakeram7_2048x39]
  place_macro -macro_name [$inst getName] -location [list $x $south] -orientation MY
  set x [expr {$x + [master_width $inst] + $macro_channel}]
}
set strips_east $x

# Head/tail tables sit east of the strips along the north edge, pins facing west to the slice logic.
foreach slice {0 1 2 3} {
  set inst [slice_macro $slice fakeram7_256x34]
  # place_macro rounds the origin up to the pin tracks, so the table starts a little lower to stay in the core.
  set y [snap_row_down [expr {$north - [master_height $inst] - 0.05}]]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  set x [expr {$x + [master_width $inst] + $macro_channel}]
}
set tables_east $x

# Link bands along the notch, sized from their own registers, with the token memory at the back of each.
# Only the lane rows below are placement regions. With each whole adapter in a region of its own, the
# routes overflowed along the region edges, where the adapter's registers piled up against the side
# nearest the ledger and the engine; free of regions, the adapters still stay at their lanes and tokens.
set token_height [master_height [unit_macros u_token0 fakeregfile_128x64]]
set token_width [master_width [unit_macros u_token0 fakeregfile_128x64]]
set token_area [expr {$token_width * $token_height}]
set band_width [expr {$notch_width / 2.0}]
set link_depth {}
foreach link {0 1} {
  set depth [expr {([unit_area u_link$link] / $region_density + $token_area) / $band_width}]
  lappend link_depth [snap_row [expr {max($depth, $token_height + 2 * $macro_channel)}]]
}
set arm_south [expr {$inner_y + $m}]
set band_top [expr {$arm_south + [tcl::mathfunc::max {*}$link_depth]}]
set link0_box [list [expr {$east - $band_width}] $arm_south $east [expr {$arm_south + [lindex $link_depth 0]}]]
set link1_box [list [expr {$inner_x - $m}] $arm_south [expr {$east - $band_width}] [expr {$arm_south + [lindex $link_depth 1]}]]
set link2_width [snap_site [expr {([unit_area u_link2] / $region_density + $token_area) / $notch_height}]]
set link2_width [expr {max($link2_width, $token_width + 2 * $macro_channel)}]
set link2_box [list [expr {$inner_x - $m - $link2_width}] $south [expr {$inner_x - $m}] $arm_south]
foreach link {0 1} box [list $link0_box $link1_box] {
  set inst [unit_macros u_token$link fakeregfile_128x64]
  set x [snap_site [expr {([lindex $box 0] + [lindex $box 2] - $token_width) / 2.0}]]
  set y [snap_row_down [expr {[lindex $box 3] - $token_height - $macro_halo}]]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
}
set inst [unit_macros u_token2 fakeregfile_128x64]
set x [snap_site [expr {[lindex $link2_box 0] + $macro_halo}]]
set y [snap_row [expr {$south + ($notch_height - $token_height) / 2.0}]]
place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY

# Ledger banks in the free part of the upper arm, in one row of eight where it fits, else two rows of four,
# against the north edge, so that the ledger's logic has the whole band between them and the link bands
set banks [unit_macros u_ledger fakeregfile_128x64]
set bank_width [master_width [lindex $banks 0]]
set bank_height [master_height [lindex $banks 0]]
set free_box [list [expr {$tables_east + $macro_channel}] [expr {$band_top + $macro_channel}] $east $north]
lassign $free_box free_x0 free_y0 free_x1 free_y1
set per_row [expr {8 * $bank_width + 7 * $ledger_channel <= $free_x1 - $free_x0 ? 8 : 4}]
set rows [expr {8 / $per_row}]
set ledger_width [expr {$per_row * $bank_width + ($per_row - 1) * $ledger_channel}]
set ledger_height [expr {$rows * $bank_height + ($rows - 1) * $ledger_channel}]
if {$ledger_height > $free_y1 - $free_y0 || $ledger_width > $free_x1 - $free_x0} {
  error [format "ledger banks (%.1f x %.1f um) do not fit the upper arm's free %.1f x %.1f um" \
    $ledger_width $ledger_height [expr {$free_x1 - $free_x0}] [expr {$free_y1 - $free_y0}]]
}
set ledger_x [expr {($free_x0 + $free_x1 - $ledger_width) / 2.0}]
set ledger_y [snap_row_down [expr {$free_y1 - $ledger_height - 0.05}]]
set arm_middle_x [expr {$ledger_x + $ledger_width / 2.0}]
foreach inst $banks index {0 1 2 3 4 5 6 7} {
  set column [expr {$index % $per_row}]
  set row [expr {$index / $per_row}]
  set x [snap_site [expr {$ledger_x + $column * ($bank_width + $ledger_channel)}]]
  set y [snap_row_down [expr {$ledger_y + $row * ($bank_height + $ledger_channel)}]]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
}

# Rows, keep-outs and taps
# Rows within the halo of a macro are cut, which keeps cells off the macros' pin edges.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins
source [file dirname [info script]]/pins.tcl

# Lane rows: each lane's 33 capture or launch flops in a thin band at its pins, so that one local spine can clock them
foreach {lane edge} {rx0 top tx0 top rx1 top tx1 top rx2 left tx2 left} {
  set ports [concat [bus ${lane}_data 32] [list ${lane}_valid]]
  set along {}
  foreach port $ports {
    set box [[$block findBTerm $port] getBBox]
    lappend along [microns [expr {$edge eq "top" ? [$box xMin] + [$box xMax] : [$box yMin] + [$box yMax]}]]
  }
  set low [expr {[tcl::mathfunc::min {*}$along] / 2.0 - $lane_row_margin}]
  set high [expr {[tcl::mathfunc::max {*}$along] / 2.0 + $lane_row_margin}]
  if {$edge eq "top"} {
    set box [list $low $arm_south $high [expr {$arm_south + $lane_row_depth}]]
  } else {
    set box [list [expr {$inner_x - $m - $lane_row_depth}] $low [expr {$inner_x - $m}] $high]
  }
  cell_region lane_$lane $box [lane_flops $ports]
}

# Power grid
source [file dirname [info script]]/pdn.tcl

report_design_area
write_db $::env(FLOW_OUT)/2_floorplan.odb
write_def $::env(FLOW_OUT)/2_floorplan.def
