# Setup estimate of a spare mapping before the metal-only route
#
# The spares are rewired as flow/eco_spares.py gives them on a scratch copy of the routed database, and the
# changed nets are timed with wires estimated from the placement at SS. This judges a shaping of the change
# in minutes; only the routed and extracted layout (flow/eco_routed.tcl, the sign-off command) signs it off.

source [file dirname [info script]]/settings.tcl
set out $::env(FLOW_OUT)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat [corner_libs SS] $macro_libs] {
  read_liberty $lib
}
read_db $::env(FLOW_DB)
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

source $::env(ECO_SPARES)
foreach name $eco_nets {
  odb::dbNet_create $block $name
}
foreach entry $eco_connect {
  lassign $entry inst_name pin net_name
  set inst [$block findInst $inst_name]
  set net [$block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    error "eco_estimate: no instance $inst_name or net $net_name"
  }
  # Spares and their tie nets are dont_touch; the scratch copy lifts that for the pins it rewires.
  set iterm [$inst findITerm $pin]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  if {[$iterm getNet] ne "NULL"} {
    [$iterm getNet] setDoNotTouch 0
    $iterm disconnect
  }
  $iterm connect $net
}

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "eco_estimate: setup at SS with wires from the placement"
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end
foreach group {core_clk} {
  report_checks -path_delay max -fields {capacitance slew fanout} -digits 1 -group_path_count 4 -endpoint_path_count 1 \
    -path_group $group
}
report_check_types -max_slew -max_capacitance -violators

# Every endpoint of the change: the registers on spare flops and the rewired ends
set ends {}
foreach entry $eco_connect {
  lassign $entry inst_name pin net_name
  if {$pin eq "D"} {
    lappend ends [get_pins $inst_name/D]
  }
}
puts "eco_estimate: endpoints of the change"
report_checks -path_delay max -to $ends -group_path_count 200 -endpoint_path_count 1 -format end
