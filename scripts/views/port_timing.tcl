# Worst setup and hold slack at every port of gypsum_qm at one corner, timed flat from the routed layout or
# from the block's abstract and Liberty model inside a wrapper
#
# For the model check both sides read the functional SDC before the clock tree counts, so that port budgets
# are taken from the clock pins. A black box has no registers whose mean clock arrival the budgets could count
# from, and the flat side must see the same constraints. For the check of the delivered constraints the flat
# layout is timed twice: with the flow's SDC after the tree (TIMING_CLOCKS=tree), as sign-off times it, and
# with the delivered SDC in a session where no file can be sourced (TIMING_SEALED=1).

source [file dirname [info script]]/../../flow/settings.tcl
set corner $::env(TIMING_CORNER)
set side $::env(TIMING_SIDE)
set out $::env(TIMING_OUT)

proc fail {message} {
  puts "port_timing: FAIL: $message"
  exit 1
}

foreach input [concat TIMING_SDC [expr {$side eq "flat" ? {TIMING_DEF TIMING_SPEF} : {TIMING_LEF TIMING_LIB TIMING_WRAPPER}}]] {
  if {![info exists ::env($input)] || ![file readable $::env($input)]} {
    fail "$input is not given or cannot be read"
  }
}

# Kit, design and parasitics
suppress_message STA 1212
read_lef $tech_lef
foreach lib [concat [corner_libs $corner] $macro_libs] {
  read_liberty $lib
}
if {$side eq "flat"} {
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $::env(TIMING_DEF)
  read_spef $::env(TIMING_SPEF)
} else {
  read_lef $::env(TIMING_LEF)
  read_liberty $::env(TIMING_LIB)
  read_verilog $::env(TIMING_WRAPPER)
  link_design ${design_name}_wrapper
}
set sealed [expr {[info exists ::env(TIMING_SEALED)] && $::env(TIMING_SEALED) eq "1"}]
if {[info exists ::env(TIMING_CLOCKS)] && $::env(TIMING_CLOCKS) eq "tree"} {
  set ::clock_tree_built 1
}
if {$sealed} {
  rename ::source ::sealed_source
  proc ::source {args} {
    error "the constraints source [lindex $args end]"
  }
}
if {[catch {read_sdc $::env(TIMING_SDC)} message]} {
  fail "reading $::env(TIMING_SDC): $message"
}
if {$sealed && ([llength [info commands at_mean_arrival]] || [namespace exists ::clock_arrival])} {
  fail "the delivered constraints reach the sign-off helper"
}
set_propagated_clock [all_clocks]

# The model's cell must exist. Its delay arcs are written without the block's derates, so the SDC's derates,
# which the wrapper reads as the block does, apply to them as they apply to the block's cells.
if {$side eq "model" && [llength [get_lib_cells */$design_name]] != 1} {
  fail "no Liberty cell $design_name"
}

# Ports
# A port held by case analysis has no paths, which the timer reports as a slack of 0.
proc slack_ps {port kind} {
  if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
    return ""
  }
  set slack [get_property $port $kind]
  if {$slack eq "" || [string is alpha $slack] || abs($slack) > 1e6} {
    return ""
  }
  format %.2f $slack
}

# Slack with and without clock reconvergence pessimism removal. A Liberty model holds no clock path, so
# where a port's launch and capture clocks share the block's tree (the forwarded clocks) it cannot get
# the credit that the flat timing gives.
set block [ord::get_db_block]
set ports {}
foreach port [lsort -dictionary [get_ports *]] {
  if {[[$block findBTerm [get_full_name $port]] getSigType] ni {POWER GROUND}} {
    lappend ports $port
  }
}
set slacks {}
foreach crpr {1 0} {
  set ::sta_crpr_enabled $crpr
  foreach port $ports {
    dict lappend slacks [get_full_name $port] [slack_ps $port slack_max] [slack_ps $port slack_min]
  }
}
set ::sta_crpr_enabled 1

set table [open $out w]
puts $table "port,direction,setup_ps,hold_ps,setup_no_crpr_ps,hold_no_crpr_ps"
foreach port $ports {
  set name [get_full_name $port]
  puts $table [join [concat [list $name [get_property $port direction]] [dict get $slacks $name]] ,]
}
close $table

# Mean clock arrival at the registers, which the budgets count from in the delivered constraints
if {$side eq "flat" && !$sealed} {
  set arrivals [open [file rootname $out]_clocks.csv w]
  puts $arrivals "clock,mean_arrival_ps"
  foreach clock [all_clocks] {
    set name [get_name $clock]
    if {[string match tx*_fclk $name]} {
      continue
    }
    puts $arrivals [format "%s,%.2f" $name [mean_clock_arrival $name]]
  }
  close $arrivals
}
puts "port_timing: [llength $ports] ports of the $side timing at $corner in $out"
