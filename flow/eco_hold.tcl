# Wires that the ECO's detailed route must not take up, held as special nets
#
# The router takes up neighbours' wires again where it routes next to them, and neither dont_touch nor FIXED
# wires stop it; special wires it leaves alone. flow/eco_function.tcl makes the nets below special for the
# detailed route, and flow/eco_splice.py gives them back their wiring, unchanged, from the DEF written before.

# A register, latch, clock gate or macro ends a port's path; a clock gate passes its clock on.
proc eco_sequential {master} {
  expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]}
}

# Nets to hold, as a dict of names: each net between a port and the first or last registers (the clock
# ports' trees included), every clock net, and every net with a pin on a cell whose name matches
# cell_pattern (the lanes).
proc eco_hold_set {block cell_pattern} {
  set hold {}
  set front {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend front [list $net [$bterm getIoType]]
    }
  }
  while {[llength $front]} {
    set next {}
    foreach entry $front {
      lassign $entry net direction
      if {[dict exists $hold [$net getName]]} {
        continue
      }
      dict set hold [$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set gate [string match ICG* [$master getName]]
        set pin [[$iterm getMTerm] getName]
        if {$direction eq "INPUT" && [$iterm isInputSignal]} {
          if {[eco_sequential $master] && !($gate && $pin eq "CLK")} {
            continue
          }
          foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
              lappend next [list [$other getNet] INPUT]
            }
          }
        } elseif {$direction eq "OUTPUT" && [$iterm isOutputSignal]} {
          if {[eco_sequential $master] && !($gate && $pin eq "GCLK")} {
            continue
          }
          foreach other [$inst getITerms] {
            if {[$other isInputSignal] && [$other getNet] ne "NULL" && (!$gate || [[$other getMTerm] getName] eq "CLK")} {
              lappend next [list [$other getNet] OUTPUT]
            }
          }
        }
      }
    }
    set front $next
  }
  set port_nets [dict size $hold]
  set clock_nets 0
  set cell_nets 0
  foreach net [$block getNets] {
    if {[dict exists $hold [$net getName]] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
      dict set hold [$net getName] 1
      incr clock_nets
      continue
    }
    foreach iterm [$net getITerms] {
      if {[regexp $cell_pattern [[$iterm getInst] getName]]} {
        dict set hold [$net getName] 1
        incr cell_nets
        break
      }
    }
  }
  puts [format "eco_hold: %d nets on the ports' paths, %d more clock nets, %d more of the lanes" \
    $port_nets $clock_nets $cell_nets]
  return $hold
}

# A net's wiring as a list of shapes: {via VIA X Y BOTTOM_LAYER XMIN YMIN XMAX YMAX} or
# {box LAYER XMIN YMIN XMAX YMAX LAYER_NAME}
proc eco_wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shape [odb::new_dbShape]
  set walk [odb::new_dbWireShapeItr]
  set shapes {}
  $walk begin $wire
  while {[$walk next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      lappend shapes [list via $via $x $y [[$via getBottomLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    } else {
      set layer [$shape getTechLayer]
      lappend shapes [list box $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [$layer getName]]
    }
  }
  odb::delete_dbWireShapeItr $walk
  odb::delete_dbShape $shape
  return $shapes
}

# Whether a shape on M1 or M2 (a via: on its bottom layer) lies over one of the boxes, where it would shut a
# new cell's pins in
proc eco_in_the_way {shapes boxes} {
  foreach shape $shapes {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape kind via x y layer x0 y0 x1 y1
    } else {
      lassign $shape kind object x0 y0 x1 y1 layer
    }
    if {$layer ni {M1 M2}} {
      continue
    }
    foreach box $boxes {
      lassign $box a b c d
      if {$x0 < $c && $a < $x1 && $y0 < $d && $b < $y1} {
        return 1
      }
    }
  }
  return 0
}

# The net becomes special, its wiring special wires of the same shapes.
proc eco_make_special {net shapes} {
  if {[llength $shapes]} {
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape kind via x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        lassign $shape kind layer x0 y0 x1 y1
        odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
      }
    }
    odb::dbWire_destroy [$net getWire]
  }
  $net setSpecial
  foreach iterm [$net getITerms] {
    $iterm setSpecial
  }
}
