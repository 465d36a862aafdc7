# Placement of gypsum_qm

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/query.tcl
source [file dirname [info script]]/scan.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set out $::env(FLOW_OUT)

# Ties
# Synthesis leaves one tie cell for each constant, whose net then reaches 200 macro pins across the die,
# among them every write-mask pin of the token memories. Each constant input gets its own tie cell.
repair_tie_fanout -separation 0.5 [join $tie_high /]
repair_tie_fanout -separation 0.5 [join $tie_low /]

# Port buffers
# Every port that switches gets a buffer of one type at its pin, which keeps each lane's 33 paths matched.
# buffer_ports leaves out the ports held by case analysis and the scan inputs, which the chains reach only
# once they are stitched, so those get theirs by hand.
set block [ord::get_db_block]
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# First placement, to place the spares among the logic and to order the chains
global_placement -density $place_density -skip_io
source [file dirname [info script]]/spares.tcl
set spare_cells [insert_spares $out/spares.txt]
stitch_scan_chains $out/scan_chains.txt
global_connect

set held_ports {scan_en test_mode}
set scan_buffers {}
for {set chain 0} {$chain < 10} {incr chain} {
  lappend held_ports "scan_in\[$chain\]"
}
# Each starts at its loads, as the scan outputs' buffers do, so that the placement below does not pull the
# chains' first flops to the pins and away from their last ones.
foreach port $held_ports {
  set name [string map {[ _ ] {}} $port]
  set buffer [insert_buffer -net [[[$block findBTerm $port] getNet] getName] -buffer_cell $port_buffer \
    -buffer_name ${name}_port_buffer -net_name ${name}_buffered]
  set buffer [$block findInst [get_full_name $buffer]]
  set xs {}
  set ys {}
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm getInst] ne $buffer} {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $buffer setPlacementStatus PLACED
  if {[string match scan_in* $port]} {
    lappend scan_buffers $buffer
  }
}

# The scan ports' buffers stay put at their chains' ends while the cells are placed again, since a buffer free
# to move would drag its flop towards the pins on the south edge.
for {set chain 0} {$chain < 10} {incr chain} {
  set buffer [$block findInst scan_out${chain}_buffer]
  if {$buffer eq "NULL"} {
    error "place: scan_out\[$chain\] has no buffer"
  }
  lappend scan_buffers $buffer
}
foreach buffer $scan_buffers {
  $buffer setPlacementStatus FIRM
}

set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [string match *_fclk [$bterm getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $port_buffer} {
      dict set port_buffers [$bterm getName] $inst
    }
  }
}
puts "place: [dict size $port_buffers] port buffers"

# Each lane's buffers join its row, and none of them is resized later.
foreach lane {rx0 tx0 rx1 tx1 rx2 tx2} {
  set group [$block findGroup lane_$lane]
  for {set bit 0} {$bit <= 32} {incr bit} {
    set port [expr {$bit < 32 ? "${lane}_data\[$bit\]" : "${lane}_valid"}]
    if {![dict exists $port_buffers $port]} {
      error "place: lane port $port has no buffer"
    }
    $group addInst [dict get $port_buffers $port]
  }
}
set_dont_touch [get_cells [lmap buffer [dict values $port_buffers] { $buffer getName }]]

# Placement repair times the lanes with ideal clocks, against which the transmit lanes miss by their flops'
# clock-to-output, and it would buffer single bits. So the nets on either side of each lane buffer, and the
# inverter before each transmit buffer, keep what they are until the tree stage, whose repair sees the clocks.
set lane_nets {}
set lane_cells {}
foreach lane {rx0 tx0 rx1 tx1 rx2 tx2} {
  for {set bit 0} {$bit <= 32} {incr bit} {
    set port [expr {$bit < 32 ? "${lane}_data\[$bit\]" : "${lane}_valid"}]
    set buffer [dict get $port_buffers $port]
    set inner [[$buffer findITerm [expr {[string match rx* $lane] ? "Y" : "A"}]] getNet]
    lappend lane_nets [[$block findBTerm $port] getNet] $inner
    foreach iterm [$inner getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^INV} [[[$iterm getInst] getMaster] getName]]} {
        lappend lane_cells [$iterm getInst]
      }
    }
  }
}
foreach object [concat $lane_nets $lane_cells] {
  $object setDoNotTouch 1
}
puts "place: [llength $lane_nets] lane nets and [llength $lane_cells] lane inverters kept as they are"

# Timing-driven placement with the chains in
global_placement -density $place_density -timing_driven -incremental

# Port buffers go to their pins, inside the core's edge, and are legalized from there. The spares, held at
# their clusters through the placement, are legalized there too and fixed from then on.
foreach buffer $scan_buffers {
  $buffer setPlacementStatus PLACED
}
release_spares
set core [$block getCoreArea]
foreach {port buffer} $port_buffers {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - [[$buffer getMaster] getWidth], ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - [[$buffer getMaster] getHeight], ([$box yMin] + [$box yMax]) / 2))}]
  $buffer setLocation $x $y
}
detailed_placement
fix_spares
estimate_parasitics -placement

# The scan enable and test mode are constants to the timer in both modes, which hides the slew of their long
# nets, so their trees are repaired with the case analysis lifted. They keep 15% of the slew limit in hand for the moves and wires to come, which the later stages cannot see.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 15
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Setup repair by sizing and buffering, judged with ideal clocks before the tree
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose
foreach object [concat $lane_nets $lane_cells] {
  $object setDoNotTouch 0
}

# Gates: every endpoint timed, every supply pin connected
global_connect
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks -multiple_clock > $out/3_place_check_setup.txt
set findings [string trim [read [open $out/3_place_check_setup.txt]]]
if {$findings ne ""} {
  error "constraints leave gaps, see $out/3_place_check_setup.txt"
}
set open_supplies 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  error "$open_supplies supply pins are unconnected"
}
check_power_grid -net VDD
check_power_grid -net VSS

# Reports
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -format end > $out/3_place_ends.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $out/3_place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/3_place_drv.txt

# Worst setup path of each unit, for the RTL owners
set units {}
foreach inst [[ord::get_db_block] getInsts] {
  set parts [split [$inst getName] .]
  if {[llength $parts] < 2} {
    continue
  }
  set unit [lindex $parts 0]
  if {[regexp {^u_(engine|link[0-9])$} $unit] && [llength $parts] > 2 && [string match u_* [lindex $parts 1]]} {
    append unit .[lindex $parts 1]
  }
  dict set units $unit 1
}
set table [open $out/3_place_units.txt w]
puts $table [format "%-22s %9s  %-60s %s" unit slack_ps startpoint endpoint]
foreach unit [lsort [dict keys $units]] {
  set text [sta::with_output_to_variable report [list report_checks -path_delay max -to [get_cells $unit.*] -format full]]
  if {![regexp {Startpoint: (\S+)} $report -> start] || ![regexp {Endpoint: (\S+)} $report -> end] || \
      ![regexp {(-?[0-9.]+)\s+slack} $report -> slack]} {
    continue
  }
  puts $table [format "%-22s %9.1f  %-60s %s" $unit $slack $start $end]
}
close $table

# Threshold flavours among the placed cells, taps aside
set flavours {R 0 L 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour] && ![string match TAPCELL* $master]} {
    dict incr flavours $flavour
  }
}
set total [tcl::mathop::+ {*}[dict values $flavours]]
puts [format "flavours: LVT %d, RVT %d, SLVT %d of %d cells (SLVT %.1f%%)" [dict get $flavours L] [dict get $flavours R] \
  [dict get $flavours SL] $total [expr {100.0 * [dict get $flavours SL] / $total}]]

write_db $out/3_place.odb
write_def $out/3_place.def
write_verilog $out/3_place.v
