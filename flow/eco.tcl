# ECO on the routed database of gypsum_qm: the last setup, hold, slew and capacitance misses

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
set block [ord::get_db_block]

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
set_routing_layers -signal $signal_layers -clock $clock_layers

# Timing on extracted wires, or on the placement's estimate where extraction refuses the layout
proc wires {spef} {
  if {[catch {extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules} message]} {
    puts "eco: WARNING no extraction ($message); timing is estimated from the placement"
    estimate_parasitics -placement
  } else {
    write_spef $spef
    read_spef $spef
  }
}

proc worst {kind} {
  sta::with_output_to_variable text [list report_worst_slack -$kind]
  if {![regexp {worst slack \S+ (-?[0-9.]+)} $text -> slack]} {
    error "eco: no worst $kind slack in '$text'"
  }
  return $slack
}

# The scan enable and test mode are constants to the timer in both modes, so the slew and load of their nets
# are judged and repaired with the case analysis lifted in the functional mode.
proc lift_case {} {
  set_mode func
  unset_case_analysis [get_ports {scan_en test_mode}]
}

proc restore_case {} {
  set_mode func
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

proc misses {when} {
  set setup [worst max]
  set hold [worst min]
  lift_case
  sta::with_output_to_variable text [list report_check_types -max_slew -max_capacitance -violators]
  restore_case
  set slew [regexp -all -line {\(VIOLATED\)} $text]
  puts [format "eco: %s: worst setup %.1f ps, worst hold %.1f ps, %d slew and capacitance violators" $when $setup $hold $slew]
  list [expr {$setup < 0 || $hold < 0}] [expr {$slew > 0}]
}

wires $out/5_3_before.spef
lassign [misses before] timing_misses electrical_misses
set needed [expr {$timing_misses || $electrical_misses}]

# Cells as routed
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

if {!$needed} {
  puts "eco: nothing to repair; the cells stay as routed"
} else {
  remove_fillers
  global_route -start_incremental
  # Only what misses is repaired. A hold margin just under zero keeps the repair from padding ends that
  # meet hold narrowly, which it otherwise does by the hundred.
  if {$electrical_misses} {
    lift_case
    repair_design
    restore_case
  }
  if {$timing_misses} {
    repair_timing -setup -hold -setup_margin 0 -hold_margin -0.01 -skip_cell_moves
  }

  # Only new and resized cells move while they are legalized.
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Nets whose pins changed or moved lose their wires and are routed again.
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts [format "eco: %d cells new or resized, %d nets routed again" [llength $changed] [dict size $touched]]
  foreach inst $changed {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      puts "eco: resized $name [lindex [dict get $before $name] 0] -> [[$inst getMaster] getName]"
    } else {
      puts "eco: added $name [[$inst getMaster] getName]"
    }
  }
  global_route -end_incremental

  # Fill goes back before the detailed routes, as in the routing stage.
  set fill_cells {}
  foreach flavour {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
  }
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
}

# The router goes over the whole layout once more, which routes what changed and takes another round at any
# violation that the routing stage left.
detailed_route -output_drc $out/5_3_eco_drc.rpt -verbose 1

write_db $out/5_3_eco.odb
write_def $out/5_3_eco.def
write_verilog $out/5_3_eco.v

# Violations
set report [open $out/5_3_eco_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
puts "eco: $violations router violations"
if {$violations} {
  puts "eco: WARNING the detailed routes do not close"
}

wires $out/5_3_eco.spef
misses after
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -format end > $out/5_3_eco_ends.txt
report_checks -path_delay min -group_path_count 20 -format end >> $out/5_3_eco_ends.txt
