# Metal-only functional ECO on the routed database of gypsum_qm: spare cells rewired, their nets routed again
#
# The connections come from flow/eco_spares.py. No cell is added, removed, moved or resized, and the fill stays.
# The stage writes the layout before its detailed route (7_placed.def, every wire as routed but the changed
# nets') and after it (7_routed.def, the held nets special); flow/eco_splice.py joins the two, and
# flow/eco_routed.tcl writes the database and times it.

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/eco_hold.tcl
set out $::env(FLOW_OUT)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat [corner_libs SS] [corner_libs FF] $macro_libs] {
  read_liberty $lib
}
read_db $::env(FLOW_DB)
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco_metal: no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco_metal: no net $name"
  }
  return $net
}

# Layout as routed
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# The new wires stay below the top signal layers, and off the tracks beside the core_clk trunk.
set eco_signal_layers M2-M5
set eco_trunk_nets {^core_clk(_root|_[a-z]+(_[0-9]+)?)$}
set_routing_layers -signal $eco_signal_layers -clock $clock_layers
global_route -start_incremental

# Connections
# Each listed pin leaves its net (a spare's tie net or chain link, or a rewired end's old net) for its new one.
source $::env(ECO_SPARES)
set touched {}
foreach name $eco_nets {
  odb::dbNet_create $block $name
  dict set touched $name 1
}
# Spares and their tie nets are dont_touch, which the edit lifts for the pins and nets it changes and puts back
# after.
set untouchable {}
foreach entry $eco_connect {
  lassign $entry inst_name pin net_name
  set inst [find_inst $inst_name]
  set objects [list $inst [find_net $net_name]]
  set old [[$inst findITerm $pin] getNet]
  if {$old ne "NULL"} {
    lappend objects $old
  }
  foreach object $objects {
    if {[$object isDoNotTouch]} {
      dict set untouchable $object 1
      $object setDoNotTouch 0
    }
  }
}
foreach entry $eco_connect {
  lassign $entry inst_name pin net_name
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco_metal: $inst_name has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect [find_net $net_name]
  dict set touched $net_name 1
}
foreach object [dict keys $untouchable] {
  $object setDoNotTouch 1
}
foreach name $eco_neighbours {
  dict set touched $name 1
}
puts [format "eco_metal: %d new nets, %d pins connected, %d neighbours named" [llength $eco_nets] \
  [llength $eco_connect] [llength $eco_neighbours]]

# The cells must stand as released.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] ||
      [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    incr changed
  }
}
if {$changed || [llength [$block getInsts]] != [dict size $before]} {
  error "eco_metal: $changed cells differ from the released layout"
}

# Routes
# The nets whose pins changed lose their wires. Every other net stays as routed, special for the detailed route
# so that the router cannot take it up, and the tracks beside the core_clk trunk are closed to the new wires.
set box_of_change {}
set layers_before {}
foreach name [dict keys $touched] {
  set net [find_net $name]
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend box_of_change [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach shape [eco_wire_shapes $net] {
    dict set layers_before [lindex $shape [expr {[lindex $shape 0] eq "via" ? 4 : 6}]] 1
  }
}
set margin [expr {int(20.0 * [$block getDbUnitsPerMicron])}]
set x0 [expr {[tcl::mathfunc::min {*}[lmap box $box_of_change { lindex $box 0 }]] - $margin}]
set y0 [expr {[tcl::mathfunc::min {*}[lmap box $box_of_change { lindex $box 1 }]] - $margin}]
set x1 [expr {[tcl::mathfunc::max {*}[lmap box $box_of_change { lindex $box 2 }]] + $margin}]
set y1 [expr {[tcl::mathfunc::max {*}[lmap box $box_of_change { lindex $box 3 }]] + $margin}]
puts [format "eco_metal: the change spans %.1f %.1f to %.1f %.1f um; its nets had wires on %s" \
  {*}[lmap value [list $x0 $y0 $x1 $y1] { expr {$value / double([$block getDbUnitsPerMicron])} }] \
  [lsort [dict keys $layers_before]]]

set rerouted 0
foreach name [dict keys $touched] {
  set wire [[find_net $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
set held {}
foreach net [$block getNets] {
  if {[dict exists $touched [$net getName]] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  dict set held [$net getName] [eco_wire_shapes $net]
}
global_route -end_incremental
puts [format "eco_metal: %d nets routed again, %d nets held" $rerouted [dict size $held]]

global_connect
write_def $out/7_placed.def
set list [open $out/held_nets.txt w]
dict for {name shapes} $held {
  eco_make_special [$block findNet $name] $shapes
  puts $list $name
}
close $list

# Tracks beside the core_clk trunk: each trunk wire's box, one pitch wider on every side, blocks its layer
set closed {}
foreach net [$block getNets] {
  if {![regexp $eco_trunk_nets [$net getName]]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        continue
      }
      set layer [$sbox getTechLayer]
      set pitch [$layer getPitch]
      lappend closed [odb::dbObstruction_create $block $layer [expr {[$sbox xMin] - $pitch}] \
        [expr {[$sbox yMin] - $pitch}] [expr {[$sbox xMax] + $pitch}] [expr {[$sbox yMax] + $pitch}]]
    }
  }
}
puts "eco_metal: [llength $closed] obstructions beside the core_clk trunk wires"

# The router's report also lists held wires that stand inside the closed tracks, which are no violations of
# the layout; a violation counts where a routed net is among its sources. Where some remain, the held nets among
# their sources are the neighbours that the route must move: they are released, and they and the routed nets
# there are routed once more.
proc routed_violations {path routed} {
  set report [open $path]
  set text [read $report]
  close $report
  set nets {}
  set count 0
  foreach {match sources} [regexp -all -inline -line {^\s*srcs: (.*)$} $text] {
    set involved [lmap word [regexp -all -inline {net:\S+} $sources] { string range $word 4 end }]
    set own [lmap name $involved { if {![dict exists $routed $name]} continue; set name }]
    if {[llength $own]} {
      incr count
      foreach name $involved {
        dict set nets $name 1
      }
    }
  }
  return [list $count [dict keys $nets]]
}

detailed_route -output_drc $out/7_eco_drc.rpt -verbose 1
lassign [routed_violations $out/7_eco_drc.rpt $touched] violations nets
set moved_neighbours {}
for {set pass 1} {$violations && $pass <= 2} {incr pass} {
  global_route -start_incremental
  foreach name $nets {
    set net [find_net $name]
    if {[$net isSpecial]} {
      foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
      }
      $net clearSpecial
      foreach iterm [$net getITerms] {
        $iterm clearSpecial
      }
      dict unset held $name
      dict set touched $name 1
      lappend moved_neighbours $name
    } elseif {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  puts "eco_metal: $violations violations on routed nets; [llength $nets] nets routed once more"
  detailed_route -output_drc $out/7_eco_drc.rpt -verbose 1
  lassign [routed_violations $out/7_eco_drc.rpt $touched] violations nets
}
puts "eco_metal: [llength $moved_neighbours] held nets moved by the route as neighbours: $moved_neighbours"
set list [open $out/held_nets.txt w]
foreach name [dict keys $held] {
  puts $list $name
}
close $list
set list [open $out/route_neighbours.txt w]
foreach name $moved_neighbours {
  puts $list $name
}
close $list
foreach obstruction $closed {
  odb::dbObstruction_destroy $obstruction
}
write_def $out/7_routed.def
puts "eco_metal: $violations router violations on the routed nets"
