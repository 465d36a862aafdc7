# Routing of gypsum_qm: global routes, repair on them, antennas, fill, detailed routes

source [file dirname [info script]]/settings.tcl
set out $::env(FLOW_OUT)

# Kit, with the cell libraries of both sign-off corners
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat [corner_libs SS] [corner_libs FF] $macro_libs] {
  read_liberty $lib
}
read_db $::env(FLOW_DB)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# Both modes at both corners, with the tree built
set ::clock_tree_built 1
read_sdc -mode func $::env(FLOW_SDC)
read_sdc -mode shift $::env(FLOW_SHIFT_SDC)
foreach mode {func shift} {
  foreach corner {SS FF} {
    define_scene ${mode}_$corner -mode $mode -liberty [concat [corner_libs $corner] $macro_libs]
  }
  set_mode $mode
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(FLOW_HOOKS)]} {
  source $::env(FLOW_HOOKS)
}

# Repair cells that land outside a lane row leave the row's group, which holds the lane's own flops only.
proc release_strays {} {
  set released 0
  foreach group [[ord::get_db_block] getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach inst [$group getInsts] {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set inside 0
      foreach boundary [$region getBoundaries] {
        if {$x >= [$boundary xMin] && $x <= [$boundary xMax] && $y >= [$boundary yMin] && $y <= [$boundary yMax]} {
          set inside 1
        }
      }
      if {!$inside && ![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
        $group removeInst $inst
        incr released
      }
    }
  }
  puts "route: released $released repair cells from the lane rows"
}

# Global routes
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_report_file $out/5_1_congestion.rpt
estimate_parasitics -global_routing

# Repair on the global routes
# The trees and forwarded clock paths carry dont_touch from the tree stage, so only data paths change here.
repair_design
repair_timing -setup -hold -setup_margin 5 -hold_margin 10
detailed_placement
release_strays
global_connect
check_placement -verbose
global_route -congestion_report_file $out/5_1_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Antennas
# ASAP7's technology LEF has no antenna rules, so the check is expected to find nothing; a count above zero
# stops the stage rather than passing unrepaired nets to the router.
set antenna_nets [check_antennas -report_file $out/5_1_antennas.txt]
if {$antenna_nets > 0} {
  error "route: $antenna_nets nets break the antenna rules after global routing"
}

# Fill
# Fill goes in before the detailed routes, so that the router sees every cell that the GDS will hold.
# Each threshold flavour has its own implant, so every flavour's fill cells are offered.
set fill_cells {}
foreach flavour {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose
write_db $out/5_1_grt.odb
write_def $out/5_1_grt.def

# Detailed routes
detailed_route -output_drc $out/5_2_route_drc.rpt -verbose 1
set antenna_nets [check_antennas -report_file $out/5_2_antennas.txt]
write_db $out/5_2_route.odb
write_def $out/5_2_route.def
write_verilog $out/5_2_route.v

# Violations
# The database is written first, so that a layout that does not close can still be opened and looked at.
set report [open $out/5_2_route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
# A layout that does not close still goes on to the final stage, so that sign-off can judge all of it;
# its DRC check then fails on what is left.
puts "route: $violations router violations, $antenna_nets antenna nets"
if {$violations || $antenna_nets} {
  puts "route: WARNING the detailed routes do not close"
}

# Timing on extracted wires
# Extraction drops the router's patches from the database, so it runs after the database is written. It
# refuses a layout with shorts, and the reports then fall back to the global routes' estimate.
if {[catch {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules} message]} {
  puts "route: WARNING no extraction ($message); timing below is estimated from the global routes"
  estimate_parasitics -global_routing
} else {
  write_spef $out/5_2_route.spef
  read_spef $out/5_2_route.spef
}
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -format end > $out/5_2_route_ends.txt
report_checks -path_delay min -group_path_count 20 -format end >> $out/5_2_route_ends.txt
report_checks -path_delay min_max -group_path_count 5 -fields {slew cap fanout} > $out/5_2_route_paths.txt
report_clock_latency > $out/5_2_route_latency.txt
