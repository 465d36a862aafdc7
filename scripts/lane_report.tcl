# Lane figures of a placed or routed gypsum_qm at one corner: receive capture spread, transmit alignment

source [file dirname [info script]]/../flow/settings.tcl
set corner $::env(REPORT_CORNER)
set report_file $::env(REPORT_OUT)
set spread_limit 60.0
set alignment_limit 50.0

proc fail {message} {
  puts "lane_report: FAIL: $message"
  set report [open $::report_file w]
  puts $report "lane_report $::corner: FAIL: $message"
  close $report
  exit 1
}

foreach input {REPORT_DEF REPORT_SDC} {
  if {![file readable $::env($input)]} {
    fail "$input ($::env($input)) cannot be read"
  }
}

# Layout, kit and functional constraints of the one corner
# A forwarded clock's latency mixes corners when several are loaded, so each corner has a session of its own.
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
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

# Parasitics: extracted once the layout is routed, estimated before
source $platform_dir/setRC.tcl
set routed 0
foreach net [$block getNets] {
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

proc lane_ports {kind lane} {
  set ports {}
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend ports "${kind}${lane}_data\[$bit\]"
  }
  lappend ports ${kind}${lane}_valid
}

foreach lane {0 1 2} {
  foreach port [concat [lane_ports rx $lane] [lane_ports tx $lane] rx_clk$lane tx${lane}_fclk] {
    if {[$block findBTerm $port] eq "NULL"} {
      fail "the layout has no port $port"
    }
  }
}

proc arrival {object edge} {
  set times {}
  foreach transition {rise fall} {
    set time [get_property $object arrival_${edge}_$transition]
    if {[string is double -strict $time] && abs($time) < 1e6} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    fail "[get_full_name $object] has no $edge arrival"
  }
  expr {$edge eq "max" ? [tcl::mathfunc::max {*}$times] : [tcl::mathfunc::min {*}$times]}
}

proc clock_arrival {pin edge} {
  set time [get_property $pin arrival_${edge}_rise]
  if {![string is double -strict $time] || abs($time) > 1e6} {
    fail "[get_full_name $pin] has no clock arrival"
  }
  return $time
}

# The flop whose data pin a port reaches through buffers
proc capture_flop {port} {
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set flops {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDFH|DFF)} $master] && [[$iterm getMTerm] getName] eq "D"} {
        lappend flops [$inst getName]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  if {[llength $flops] != 1} {
    fail "$port reaches [llength $flops] capture flops, not one"
  }
  lindex $flops 0
}

# Receive lanes
# For each of the 33 capture flops, the delay from the data pin to the flop's data pin less the delay from
# the lane clock pin to its clock pin; the spread of that difference is judged, late and early apart.
set lines {}
set failed {}
foreach lane {0 1 2} {
  set late {}
  set early {}
  foreach port [lane_ports rx $lane] {
    set flop [capture_flop $port]
    set data [get_pins $flop/D]
    set clock [get_pins $flop/CLK]
    set pin [get_ports $port]
    lappend late [expr {[arrival $data max] - [arrival $pin max] - [clock_arrival $clock max]}]
    lappend early [expr {[arrival $data min] - [arrival $pin min] - [clock_arrival $clock min]}]
  }
  set late_spread [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]
  set early_spread [expr {[tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early]}]
  set spread [expr {max($late_spread, $early_spread)}]
  lappend lines [format "rx%d: spread %.1f ps over %d capture flops (late %.1f, early %.1f; limit %.0f)" \
    $lane $spread [llength $late] $late_spread $early_spread $spread_limit]
  if {$spread > $spread_limit} {
    lappend failed rx$lane
  }
}

# Transmit lanes
# Each data and valid pin's arrival less the forwarded clock's at its own pin, late against late and early
# against early.
foreach lane {0 1 2} {
  set clock [get_ports tx${lane}_fclk]
  set clock_late [clock_arrival $clock max]
  set clock_early [clock_arrival $clock min]
  set offsets {}
  foreach port [lane_ports tx $lane] {
    set pin [get_ports $port]
    lappend offsets [expr {[arrival $pin max] - $clock_late}] [expr {[arrival $pin min] - $clock_early}]
  }
  set lowest [tcl::mathfunc::min {*}$offsets]
  set highest [tcl::mathfunc::max {*}$offsets]
  lappend lines [format "tx%d: data from %+.1f to %+.1f ps of tx%d_fclk at the pins, clock at %.1f ps (limit %.0f)" \
    $lane $lowest $highest $lane $clock_late $alignment_limit]
  if {$lowest < -$alignment_limit || $highest > $alignment_limit} {
    lappend failed tx$lane
  }
}

# Report
set verdict [expr {[llength $failed] ? "FAIL ([join $failed {, }])" : "PASS"}]
set lines [concat [list "lane_report $corner: $verdict" "layout: $::env(REPORT_DEF), parasitics $parasitics"] $lines]
set report [open $report_file w]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report
if {[llength $failed]} {
  exit 1
}
