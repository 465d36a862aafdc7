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

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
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

# Cells as routed
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Transmit lane trims, used in the repair below
proc port_arrival {port} {
  expr {max([get_property $port arrival_max_rise], [get_property $port arrival_max_fall])}
}

proc bit_cells {name} {
  global block
  set cells {}
  set port_buffer [[net_driver [[$block findBTerm $name] getNet]] getInst]
  set net [[$port_buffer findITerm A] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[regexp {^(SDFH|DFF)} [[$inst getMaster] getName]] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      break
    }
    lappend cells $inst
    set net [[$inst findITerm A] getNet]
  }
  return $cells
}

proc slow_step {inst} {
  set master [[$inst getMaster] getName]
  set next [dict get {SL L L R R ""} [regsub {^.*_ASAP7_75t_} $master {}]]
  if {$next eq ""} {
    return ""
  }
  [ord::get_db] findMaster [regsub {_ASAP7_75t_[A-Z]+$} $master _ASAP7_75t_$next]
}

proc delay_bit {name} {
  global block
  set buffer [[net_driver [[$block findBTerm $name] getNet]] getInst]
  set label [string map {[ _ ] {}} $name]
  $buffer setDoNotTouch 0
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins [list [$buffer getName]/A] \
    -buffer_name ${label}_eco_delay_buf -net_name ${label}_eco_delay
  $buffer setDoNotTouch 1
  puts "eco: $name takes a delay cell"
}

proc forward_offset {lane} {
  set data {}
  foreach port [get_ports [list tx${lane}_data\[*\] tx${lane}_valid]] {
    lappend data [get_property $port arrival_max_rise] [get_property $port arrival_max_fall]
  }
  set clock [get_property [get_ports tx${lane}_fclk] arrival_max_rise]
  expr {([tcl::mathfunc::max {*}$data] + [tcl::mathfunc::min {*}$data]) / 2 - $clock}
}

# The lane trims run in every build, so the layout is always opened for repair.
remove_fillers
global_route -start_incremental

# The tree stage keeps the transmit data nets from repair, so that hold repair with its margin cannot pad
# single bits of a balanced lane. A bit that still misses after routing is repaired here like any end.
foreach port [get_ports {tx*_data[*] tx*_valid}] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    if {$depth > 0} {
      $net setDoNotTouch 0
    }
    set driver [net_driver $net]
    if {$driver eq "" || [regexp {^(SDFH|DFF)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
}

# Transmit bit trim
# On the routed wires a lane's bits spread again by up to 30 ps. Each bit that leaves well ahead of its lane's
# latest bit is slowed by moving the cells between its launch flop and its port buffer to slower threshold
# flavours (SLVT to LVT to RVT), one step at a time, while it stays ahead of the latest bit.
set bit_steps 0
foreach lane {0 1 2} {
  set ports [get_ports [list tx${lane}_data\[*\] tx${lane}_valid]]
  set arrivals [lmap port $ports { port_arrival $port }]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set first_spread [expr {$latest - [tcl::mathfunc::min {*}$arrivals]}]
  # A bit more than a delay cell ahead first takes one in front of its port buffer.
  foreach port $ports arrival $arrivals {
    if {$arrival < $latest - 12.0} {
      delay_bit [get_full_name $port]
      incr bit_steps
    }
  }
  foreach port $ports {
    foreach inst [bit_cells [get_full_name $port]] {
      set stop 0
      while {[port_arrival $port] < $latest - 2.0} {
        set slower [slow_step $inst]
        if {$slower eq ""} {
          break
        }
        set master [$inst getMaster]
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $inst swapMaster $slower
        if {[port_arrival $port] > $latest} {
          $inst swapMaster $master
          set stop 1
        } else {
          incr bit_steps
        }
        $inst setDoNotTouch $held
        if {$stop} {
          break
        }
      }
      if {$stop} {
        break
      }
    }
  }
  set arrivals [lmap port $ports { port_arrival $port }]
  puts [format "eco: tx lane %d, data spread %.1f ps at the pins, %.1f ps before the bit trim" $lane \
    [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] $first_spread]
}

# Forwarded clock trim
# The tree stage leaves each forwarded clock early by up to one delay cell. On the routed wires its delay
# cells now move to slower threshold flavours (SLVT to LVT to RVT), one step at a time, while that brings the
# middle of the lane's data nearer the middle of the window, 10 ps before the clock.
set window_middle -10.0
set trimmed 0
foreach lane {0 1 2} {
  set before_trim [forward_offset $lane]
  set cells [lsort -dictionary [lmap inst [$block getInsts] {
    if {![string match tx${lane}_fclk_delay_buf* [$inst getName]]} continue
    set inst
  }]]
  set steps 0
  foreach inst $cells {
    set done 0
    foreach flavour {L R} {
      set master [[$inst getMaster] getName]
      set slower [[ord::get_db] findMaster [regsub {_ASAP7_75t_[A-Z]+$} $master _ASAP7_75t_$flavour]]
      set offset [forward_offset $lane]
      # The tree stage holds these cells, so the hold is lifted for the swap.
      $inst setDoNotTouch 0
      $inst swapMaster $slower
      if {abs([forward_offset $lane] - $window_middle) < abs($offset - $window_middle)} {
        $inst setDoNotTouch 1
        incr steps
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster $master]
      $inst setDoNotTouch 1
      set done 1
      break
    }
    if {$done} {
      break
    }
  }
  incr trimmed $steps
  puts [format "eco: tx lane %d, %d flavour steps on the forwarded clock, data %+.1f ps from it, %+.1f ps before" \
    $lane $steps [forward_offset $lane] $before_trim]
}

# core_clk tap trim
# The tree stage balances its taps and gate feeders on global routes, which price the long branch nets well
# above the extracted wires (the far tap of the links branch by about 15 ps on one net). After routing the
# taps at the ends of the longest branch nets then reach their registers up to 35 ps before the latest one.
# Each group more than 10 ps before the latest takes, in front of its buffer, the delay cells that bring its
# mean arrival nearest the latest, each worth the mean delay of the tree stage's own delay cells here.
proc clock_flops {net} {
  set flops {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDFH|DFF)} $master]} {
        lappend flops [get_pins [$inst getName]/CLK]
      } elseif {[regexp {^(BUF|HB|INV|ICG)} $master]} {
        set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $flops
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  expr {$sum / [llength $pins]}
}

set clock_groups {}
foreach inst [$block getInsts] {
  if {[regexp {^core_clk_[a-z0-9]+_tap[0-9]+_buf$|_feed_buf$} [$inst getName]]} {
    set flops [clock_flops [[$inst findITerm Y] getNet]]
    if {[llength $flops]} {
      dict set clock_groups $inst $flops
    }
  }
}
set cell_delays {}
foreach inst [$block getInsts] {
  if {[regexp {(_tap[0-9]+|_icg)_delay_buf} [$inst getName]]} {
    set name [$inst getName]
    lappend cell_delays [expr {[get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
  }
}
if {![dict size $clock_groups] || ![llength $cell_delays]} {
  error "eco: the core_clk taps or the tree stage's delay cells are missing"
}
set step [expr {[tcl::mathop::+ 0.0 {*}$cell_delays] / [llength $cell_delays]}]
proc group_means {} {
  dict map {inst flops} $::clock_groups { mean_arrival $flops }
}

set means [group_means]
set latest [tcl::mathfunc::max {*}[dict values $means]]
set trim_cells 0
dict for {inst mean} $means {
  if {$latest - $mean <= 10.0} {
    continue
  }
  set count [expr {int(round(($latest - $mean) / $step))}]
  set name [$inst getName]
  $inst setDoNotTouch 0
  for {set index 0} {$index < $count} {incr index} {
    set delay [insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins [list $name/A] \
      -buffer_name ${name}_eco_delay_buf -net_name ${name}_eco_delay]
    set_dont_touch [get_cells [get_full_name $delay]]
  }
  $inst setDoNotTouch 1
  incr trim_cells $count
  puts [format "eco: %s at %.1f ps, %.1f before the latest, takes %d delay cells" $name $mean [expr {$latest - $mean}] $count]
}
puts [format "eco: core_clk groups from %.1f to %.1f ps, %d delay cells of %.1f ps added" \
  [tcl::mathfunc::min {*}[dict values $means]] $latest $trim_cells $step]

# One round: repair what misses, legalize what changed, route it again and time the result. Only what
# misses is repaired. A hold margin just under zero keeps the repair from padding ends that meet hold
# narrowly, which it otherwise does by the hundred.
proc eco_round {round timing_misses electrical_misses} {
  global block before out
  if {$electrical_misses} {
    lift_case
    repair_design
    restore_case
  }
  # A transmit bit that misses hold takes a delay cell in front of its port buffer, as in the tree stage,
  # since repair cannot pad the port's own net.
  foreach port [get_ports {tx*_data[*] tx*_valid}] {
    set slack [get_property $port slack_min]
    if {$slack eq "" || [string is alpha $slack] || $slack >= 0} {
      continue
    }
    puts [format "eco: %s missed hold by %.1f ps" [get_full_name $port] [expr {-$slack}]]
    delay_bit [get_full_name $port]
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
  puts [format "eco: round %d, %d cells new or resized, %d nets routed again" $round [llength $changed] [dict size $touched]]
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

  # The router goes over the whole layout once more, which routes what changed and takes another round at any
  # violation that the routing stage left.
  detailed_route -output_drc $out/5_3_eco_drc.rpt -verbose 1

  # Violations
  set report [open $out/5_3_eco_drc.rpt]
  set violations [regexp -all -line {^violation type:} [read $report]]
  close $report
  puts "eco: round $round, $violations router violations"
  if {$violations} {
    puts "eco: WARNING the detailed routes do not close"
  }

  wires $out/5_3_eco.spef
  set means [dict values [group_means]]
  puts [format "eco: after round %d: core_clk groups from %.1f to %.1f ps" $round [tcl::mathfunc::min {*}$means] \
    [tcl::mathfunc::max {*}$means]]
  misses "after round $round"
}

lassign [eco_round 1 $timing_misses $electrical_misses] timing_misses electrical_misses

# The routed wires of the first round can leave a narrow miss, most often hold on a scan hop whose wire
# the reroute shortened. A second round repairs it on the extracted wires; the lane trims are not repeated.
if {$timing_misses || $electrical_misses} {
  remove_fillers
  global_route -start_incremental
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  eco_round 2 $timing_misses $electrical_misses
}

write_db $out/5_3_eco.odb
write_def $out/5_3_eco.def
write_verilog $out/5_3_eco.v
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -format end > $out/5_3_eco_ends.txt
report_checks -path_delay min -group_path_count 20 -format end >> $out/5_3_eco_ends.txt
