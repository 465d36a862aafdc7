# core_clk insertion and skew of a placed or routed gypsum_qm, in one mode at one corner, and the clocks of its spare flops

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
# A sink's latency is taken midway between its early and late arrival, as the port budgets take it;
# insertion is the latest late arrival.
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

set latest ""
set earliest_mid ""
set latest_mid ""
set unclocked 0
dict for {name pin} $sinks {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
    incr unclocked
    continue
  }
  set mid [expr {($late + $early) / 2.0}]
  if {$latest eq "" || $late > [lindex $latest 0]} {
    set latest [list $late $name]
  }
  if {$earliest_mid eq "" || $mid < [lindex $earliest_mid 0]} {
    set earliest_mid [list $mid $name]
  }
  if {$latest_mid eq "" || $mid > [lindex $latest_mid 0]} {
    set latest_mid [list $mid $name]
  }
}
if {$unclocked} {
  fail "$unclocked of [dict size $sinks] core_clk sinks have no arrival"
}
set insertion [lindex $latest 0]
set skew [expr {[lindex $latest_mid 0] - [lindex $earliest_mid 0]}]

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
  [format "skew: %.1f ps, earliest %.1f at %s, latest %.1f at %s (limit %.0f)" $skew \
    [lindex $earliest_mid 0] [lindex $earliest_mid 1] [lindex $latest_mid 0] [lindex $latest_mid 1] $skew_limit] \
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
