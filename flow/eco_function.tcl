# Functional ECO on the routed database of gypsum_qm: the netlist patch, placed, clocked, stitched and routed
#
# The stage writes the placed and filled layout before its detailed route (7_placed.def) and after it
# (7_routed.def), with the held nets of flow/eco_hold.tcl special in the second. flow/eco_splice.py joins the
# two, and flow/eco_routed.tcl writes the database and times it.

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/scan.tcl
source [file dirname [info script]]/eco_hold.tcl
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
set db [ord::get_db]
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

proc worst {kind} {
  sta::with_output_to_variable text [list report_worst_slack -$kind]
  if {![regexp {worst slack \S+ (-?[0-9.]+)} $text -> slack]} {
    error "eco_function: no worst $kind slack in '$text'"
  }
  return $slack
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco_function: no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco_function: no net $name"
  }
  return $net
}

proc iterm_xy {iterm} {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  list [expr {$x + [[$inst getMaster] getWidth] / 2}] [expr {$y + [[$inst getMaster] getHeight] / 2}]
}

proc placed {inst} {
  expr {[$inst getPlacementStatus] ni {NONE UNPLACED}}
}

# Layout as routed
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set held_insts [lmap inst [$block getInsts] { if {![$inst isDoNotTouch]} continue; set inst }]
set held_nets [lmap net [$block getNets] { if {![$net isDoNotTouch]} continue; set net }]

remove_fillers
global_route -start_incremental

# Patch
# New registers become scan flops of the same drive and flavour, as in the floorplan's swap.
source $::env(ECO_PATCH)
set touched {}
foreach name $eco_nets {
  odb::dbNet_create $block $name
}
set new_registers {}
foreach entry $eco_registers {
  lassign $entry name master pins
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive flavour]} {
    error "eco_function: register $name is a $master, which has no scan twin"
  }
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [find_net $net]
    dict set touched $net 1
  }
  lappend new_registers $inst
}
set new_cells {}
foreach entry $eco_cells {
  lassign $entry name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [find_net $net]
    dict set touched $net 1
  }
  lappend new_cells $inst
}
foreach entry $eco_rewired {
  lassign $entry name pin net
  set iterm [[find_inst $name] findITerm $pin]
  dict set touched [[$iterm getNet] getName] 1
  $iterm disconnect
  $iterm connect [find_net $net]
  dict set touched $net 1
}
foreach name $eco_swept {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
  odb::dbInst_destroy $inst
}
set removed_nets 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
    incr removed_nets
  }
}
puts [format "eco_function: %d registers and %d gates added, %d gates swept, %d ends rewired, %d nets removed" \
  [llength $new_registers] [llength $new_cells] [llength $eco_swept] [llength $eco_rewired] $removed_nets]

# First places
# Each new cell starts at the middle of its drivers and loads that are already placed, in rounds, so that cells
# between new cells find their place too.
set new_insts [concat $new_registers $new_cells]
for {set round 0} {$round < 6} {incr round} {
  foreach inst $new_insts {
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || ![placed $other_inst]} {
          continue
        }
        if {[$iterm isOutputSignal] || [$other isOutputSignal]} {
          lappend points [iterm_xy $other]
        }
      }
    }
    if {[llength $points]} {
      set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $new_insts {
  if {![placed $inst]} {
    error "eco_function: [$inst getName] has no placed neighbour"
  }
}

# Clock, scan enable and chain of the new registers
# Each hangs on the leaf of the nearest register that core_clk reaches through no clock gate, and takes that
# register's scan enable net. It joins the chain between the nearest register and its successor, where the
# successor's scan input comes straight from that register.
set core_flops {}
set successor {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $new_registers $inst] >= 0} {
    continue
  }
  if {[clock_port [$inst findITerm CLK]] ne "core_clk"} {
    continue
  }
  lappend core_flops $inst
  set scan_net [[$inst findITerm SI] getNet]
  if {$scan_net ne "NULL"} {
    foreach iterm [$scan_net getITerms] {
      if {[$iterm isOutputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        dict set successor [[$iterm getInst] getName] $inst
      }
    }
  }
}
set leaf_flops [lmap inst $core_flops { if {[clock_gate_of $inst] ne ""} continue; set inst }]

proc nearest_of {inst candidates} {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance ""
  foreach other $candidates {
    lassign [$other getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  return $best
}

# Chain report of the routed database, with each new register written in after its predecessor
set chains {}
set chain_of {}
set report [open $::env(ECO_CHAINS_IN)]
foreach line [split [read $report] "\n"] {
  if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> chain domain length]} {
    dict set chains $chain [list $domain {}]
  } elseif {[regexp {^  (\S+)$} $line -> name]} {
    dict set chain_of $name $chain
    dict set chains $chain [list $domain [concat [lindex [dict get $chains $chain] 1] [list $name]]]
  } elseif {$line ne ""} {
    error "eco_function: cannot read the chain report line '$line'"
  }
}
close $report

foreach inst $new_registers {
  set leaf [nearest_of $inst $leaf_flops]
  set clock_net [[$leaf findITerm CLK] getNet]
  set enable_net [[$leaf findITerm SE] getNet]
  [$inst findITerm CLK] connect $clock_net
  [$inst findITerm SE] connect $enable_net
  dict set touched [$clock_net getName] 1
  dict set touched [$enable_net getName] 1

  set previous [nearest_of $inst [lmap flop $core_flops { if {![dict exists $successor [$flop getName]]} continue; set flop }]]
  set next [dict get $successor [$previous getName]]
  set previous_net [[$previous findITerm QN] getNet]
  set own_net [[$inst findITerm QN] getNet]
  [$inst findITerm SI] connect $previous_net
  [$next findITerm SI] disconnect
  [$next findITerm SI] connect $own_net
  dict set touched [$previous_net getName] 1
  dict set touched [$own_net getName] 1
  dict set successor [$previous getName] $inst
  dict set successor [$inst getName] $next
  lappend core_flops $inst

  set chain [dict get $chain_of [$previous getName]]
  lassign [dict get $chains $chain] domain names
  set names [linsert $names [expr {[lsearch -exact $names [$previous getName]] + 1}] [$inst getName]]
  dict set chains $chain [list $domain $names]
  dict set chain_of [$inst getName] $chain
  puts "eco_function: [$inst getName] on the leaf of [$leaf getName], chain $chain after [$previous getName]"
}
set report [open $out/scan_chains.txt w]
dict for {chain entry} $chains {
  lassign $entry domain names
  puts $report "chain $chain $domain [llength $names]"
  foreach name $names {
    puts $report "  $name"
  }
}
close $report

# Legal places
# Only new cells move. The rest of the layout is locked while they are legalized and repaired, since the
# repair's own legalizing would otherwise push a neighbour aside for a buffer.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement

# Repair
# The cells and nets of the routed layout are held, so repair can only size the new cells and buffer the new
# nets and the nets that gained loads. Hold takes a small margin for the routes still to come.
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
    $net setDoNotTouch 1
  }
}
estimate_parasitics -placement
puts [format "eco_function: placed: worst setup %.1f ps, worst hold %.1f ps" [worst max] [worst min]]
repair_design
repair_timing -setup -hold -setup_margin 0 -hold_margin 5 -skip_cell_moves
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst $held_insts {
  $inst setDoNotTouch 1
}
foreach net $held_nets {
  $net setDoNotTouch 1
}
puts [format "eco_function: repaired: worst setup %.1f ps, worst hold %.1f ps" [worst max] [worst min]]

# Routes
# Nets whose pins changed or moved lose their wires and are routed again.
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
  } else {
    lassign [dict get $before $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
      continue
    }
    if {$master ne [[$inst getMaster] getName]} {
      incr resized
    }
    if {$location ne [$inst getLocation]} {
      incr moved
      puts "eco_function: moved $name [$inst getPlacementStatus] from $location to [$inst getLocation]"
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
# Held wires
# The wires between the ports and their registers, of the lanes and of the clock trees stay as released, but
# for nets that the ECO changes and nets whose wires lie over a new cell's pins, which are routed again.
set hold [eco_hold_set $block $::env(FLOW_HOLD_CELLS)]
set new_boxes {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    set box [$inst getBBox]
    lappend new_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set held {}
set in_the_way {}
foreach name [lsort [dict keys $hold]] {
  if {[dict exists $touched $name]} {
    continue
  }
  set net [$block findNet $name]
  set shapes [eco_wire_shapes $net]
  if {[eco_in_the_way $shapes $new_boxes]} {
    odb::dbWire_destroy [$net getWire]
    dict set touched $name 1
    lappend in_the_way $name
    incr rerouted
    continue
  }
  dict set held $name $shapes
}
foreach name $in_the_way {
  puts "eco_function: held net $name lies over a new cell's pins and is routed again"
}
puts [format "eco_function: %d cells added, %d resized, %d moved, %d nets routed again, %d nets held" \
  $added $resized $moved $rerouted [dict size $held]]
global_route -end_incremental

set fill_cells {}
foreach flavour {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose
write_def $out/7_placed.def
set list [open $out/held_nets.txt w]
dict for {name shapes} $held {
  eco_make_special [$block findNet $name] $shapes
  puts $list $name
}
close $list
detailed_route -output_drc $out/7_eco_drc.rpt -verbose 1
write_def $out/7_routed.def

set report [open $out/7_eco_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
puts "eco_function: $violations router violations"
