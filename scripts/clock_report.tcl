# core_clk insertion and skew with OCV of a placed or routed gypsum_qm, in one mode at one corner, and the clocks of its spare flops

source [file dirname [info script]]/../flow/settings.tcl
set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
set report_file $::env(REPORT_OUT)
set insertion_limit 350.0
set skew_limit 80.0

proc fail {message} {
  puts "clock_report: FAIL: $message"
  set report [open $::report_file w]
  puts $report "clock_report $::mode $::corner: FAIL: $message"
  close $report
  exit 1
}

foreach input {REPORT_DEF REPORT_SDC} {
  if {![file readable $::env($input)]} {
    fail "$input ($::env($input)) cannot be read"
  }
}

# Layout, kit and constraints of the one corner
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat [corner_libs $corner] $macro_libs] {
  read_liberty $lib
}
if {[catch {read_def $::env(REPORT_DEF)} message]} {
  fail "the layout cannot be read: $message"
}
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

# Parasitics: extracted once the layout is routed, estimated before
source $platform_dir/setRC.tcl
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef_file [file rootname $report_file].spef
  write_spef $spef_file
  read_spef $spef_file
  set parasitics extracted
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# Sinks of core_clk: register clock pins and the macros' clock pins
set clock [get_clocks core_clk]
if {[llength $clock] != 1} {
  fail "the constraints define no core_clk"
}
set sinks {}
foreach pin [all_registers -clock_pins -clock core_clk] {
  dict set sinks [get_full_name $pin] $pin
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        dict set sinks $name [get_pins $name]
      }
    }
  }
}
if {![dict size $sinks]} {
  fail "core_clk reaches no register or macro"
}

# Arrivals with the SDC's derates: late and early at a pin, for the edge that reaches the sinks as a rise
proc arrivals {pin inverted} {
  set edge [expr {$inverted ? "fall" : "rise"}]
  set late [get_property $pin arrival_max_$edge]
  set early [get_property $pin arrival_min_$edge]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
    return {}
  }
  return [list $late $early]
}

# A driver's path in the tree, from the port down to it: the output pins of the buffers, inverters and clock
# gates, each with whether an odd number of inverters stands between it and the driver's output. The port's
# own net ends it; a missing driver or input, or a path deeper than 64, gives an empty path.
set tree_paths {}
set tree_pins {}
proc driver_path {driver depth} {
  set name [get_full_name $driver]
  if {[dict exists $::tree_paths $name]} {
    return [dict get $::tree_paths $name]
  }
  set cell [get_cells -of_objects $driver]
  set master [get_property $cell ref_name]
  set input_name [expr {[string match ICG* $master] ? "CLK" : "A"}]
  set input [get_pins -of_objects $cell -filter "lib_pin_name == $input_name"]
  set path {}
  if {[llength $input] == 1 && $depth < 64} {
    set upstream [net_driver [get_nets -of_objects $input]]
    if {$upstream eq "port"} {
      set path [list [list $name 0]]
    } elseif {$upstream ne ""} {
      set above [driver_path $upstream [expr {$depth + 1}]]
      if {[llength $above]} {
        set flip [regexp {^(INV|CKINV)} $master]
        foreach node $above {
          lappend path [list [lindex $node 0] [expr {[lindex $node 1] ^ $flip}]]
        }
        lappend path [list $name 0]
      }
    }
  }
  dict set ::tree_paths $name $path
  dict set ::tree_pins $name $driver
  return $path
}

# The output pin that drives a net, "port" for the clock port's own net, or "" for none
proc net_driver {net} {
  if {[llength $net] != 1} {
    return ""
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "input"} {
      return port
    }
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    return ""
  }
  return $drivers
}

# Insertion is the latest late arrival. Skew is taken over every pair of sinks with the 5% OCV applied: the late
# arrival at one against the early arrival at the other, less the late-minus-early spread of their common path
# (its pessimism), which ends at the last tree pin that both share. Each tree pin keeps its subtree's latest late
# and earliest early arrival, so the worst pair is found at the pin where two subtrees meet.
set latest ""
set unclocked 0
set untraced 0
set children {}
set subtree_late {}
set subtree_early {}
set spread {}
dict set spread port 0.0
dict for {name pin} $sinks {
  set sink_arrivals [arrivals $pin 0]
  if {![llength $sink_arrivals]} {
    incr unclocked
    continue
  }
  lassign $sink_arrivals late early
  if {$latest eq "" || $late > [lindex $latest 0]} {
    set latest [list $late $name]
  }
  set driver [net_driver [get_nets -of_objects $pin]]
  set path {}
  if {$driver ne "" && $driver ne "port"} {
    set path [driver_path $driver 0]
  }
  if {![llength $path]} {
    incr untraced
    continue
  }
  set parent port
  set nodes [concat $path [list [list $name 0]]]
  foreach node $nodes {
    lassign $node node_name inverted
    if {![dict exists $spread $node_name]} {
      set node_pin $pin
      if {$node_name ne $name} {
        set node_pin [dict get $tree_pins $node_name]
      }
      set node_arrivals [arrivals $node_pin $inverted]
      if {![llength $node_arrivals]} {
        incr unclocked
        break
      }
      dict set spread $node_name [expr {[lindex $node_arrivals 0] - [lindex $node_arrivals 1]}]
      dict lappend children $parent $node_name
    }
    if {![dict exists $subtree_late $node_name] || $late > [lindex [dict get $subtree_late $node_name] 0]} {
      dict set subtree_late $node_name [list $late $name]
    }
    if {![dict exists $subtree_early $node_name] || $early < [lindex [dict get $subtree_early $node_name] 0]} {
      dict set subtree_early $node_name [list $early $name]
    }
    set parent $node_name
  }
}
if {$unclocked} {
  fail "$unclocked of [dict size $sinks] core_clk sinks or their tree pins have no arrival"
}
if {$untraced} {
  fail "$untraced of [dict size $sinks] core_clk sinks cannot be traced to the core_clk port"
}
set insertion [lindex $latest 0]

set worst_pair ""
dict for {node kids} $children {
  if {[llength $kids] < 2} {
    continue
  }
  foreach launch $kids {
    lassign [dict get $subtree_late $launch] late late_sink
    foreach capture $kids {
      if {$capture eq $launch} {
        continue
      }
      lassign [dict get $subtree_early $capture] early early_sink
      set pair_skew [expr {$late - $early - [dict get $spread $node]}]
      if {$worst_pair eq "" || $pair_skew > [lindex $worst_pair 0]} {
        set worst_pair [list $pair_skew $late_sink $late $early_sink $early $node [dict get $spread $node]]
      }
    }
  }
}
if {$worst_pair eq ""} {
  fail "core_clk has no pair of sinks"
}
lassign $worst_pair skew late_sink late_arrival early_sink early_arrival common_pin common_spread

# Spare flops: each on an ungated leaf of its clock port's tree, traced in the layout through buffers and
# inverters; a clock gate on the way, or no port at the end, fails. Their arrivals are given by clock.
proc spare_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] ungated]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return {"" open}
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [list "" "gated by [$driver getName]"]
    }
    if {![regexp {^(BUF|HB|INV|CKINV|CKBUF)} $master]} {
      return [list "" "driven by [$driver getName] ($master)"]
    }
    set net [[$driver findITerm A] getNet]
  }
  return {"" open}
}
set spare_lines {}
set spare_problems {}
set spare_arrivals {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match $spare_prefix* [$inst getName]] || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  lassign [spare_clock $inst] port state
  set pin [get_pins "[$inst getName]/CLK"]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$port eq "" || ![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} {
    lappend spare_problems "[$inst getName]: [expr {$port eq "" ? $state : "no arrival"}]"
    continue
  }
  dict lappend spare_arrivals $port [expr {($late + $early) / 2.0}]
}
if {![dict size $spare_arrivals] && ![llength $spare_problems]} {
  lappend spare_problems "the layout has no spare flop named $spare_prefix*"
}
dict for {port arrivals} $spare_arrivals {
  lappend spare_lines [format "  %-9s %3d on ungated leaves, arrival %.1f to %.1f ps" $port [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# Report
set verdict PASS
if {$insertion > $insertion_limit || $skew > $skew_limit || [llength $spare_problems]} {
  set verdict FAIL
}
set lines [list \
  "clock_report $mode $corner: $verdict" \
  "layout: $::env(REPORT_DEF), parasitics $parasitics" \
  "sinks: [dict size $sinks]" \
  [format "insertion: %.1f ps at %s (limit %.0f)" $insertion [lindex $latest 1] $insertion_limit] \
  [format "skew: %.1f ps with OCV, late %.1f at %s against early %.1f at %s, less %.1f of common path to %s (limit %.0f)" \
    $skew $late_arrival $late_sink $early_arrival $early_sink $common_spread $common_pin $skew_limit] \
  "spare flops (midway arrival at CLK, by clock port):" {*}$spare_lines]
foreach problem $spare_problems {
  lappend lines "  FAIL: $problem"
}
set report [open $report_file w]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report
if {$verdict ne "PASS"} {
  exit 1
}
