# Wires that the ECO's detailed route must not take up, held as special nets
#
# The router takes up neighbours' wires again where it routes next to them, and neither dont_touch nor FIXED
# wires stop it; special wires it leaves alone. flow/eco_metal.tcl makes the held nets special for the detailed
# route, and flow/eco_splice.py gives them back their wiring, unchanged, from the DEF written before.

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
