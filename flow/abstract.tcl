# Abstract LEF, pin table and netlists of gypsum_qm, from the final layout

source [file dirname [info script]]/settings.tcl
set out $::env(FLOW_OUT)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $::env(FLOW_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  format %.3f [expr {$value / double($::dbu)}]
}

proc rect_list {set} {
  lmap rect [odb::getRectangles $set] { list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] }
}

proc add_rect {set x0 y0 x1 y1} {
  set rect [odb::newSetFromRect $x0 $y0 $x1 $y1]
  expr {$set eq "" ? $rect : [odb::orSet $set $rect]}
}

# Outline
# The die polygon is cut into bands between the y values of its corners. Each band keeps the x ranges
# that lie inside, found by pairing the vertical edges that cross it from the left.
set corners [[$block getDieAreaPolygon] getPoints]
set edges {}
foreach start $corners end [concat [lrange $corners 1 end] [lrange $corners 0 0]] {
  if {$start ne $end} {
    lappend edges [list {*}$start {*}$end]
  }
}
set levels [lsort -integer -unique [lmap corner $corners { lindex $corner 1 }]]
set outline ""
foreach low [lrange $levels 0 end-1] high [lrange $levels 1 end] {
  set middle [expr {($low + $high) / 2.0}]
  set crossings {}
  foreach edge $edges {
    lassign $edge x0 y0 x1 y1
    if {$x0 == $x1 && $middle > min($y0, $y1) && $middle < max($y0, $y1)} {
      lappend crossings $x0
    }
  }
  foreach {left right} [lsort -integer $crossings] {
    set outline [add_rect $outline $left $low $right $high]
  }
}
set outline_rects [rect_list $outline]
set box [$block getDieArea]
set die_x0 [$box xMin]
set die_y0 [$box yMin]
set die_x1 [$box xMax]
set die_y1 [$box yMax]
set notch_rects [rect_list [odb::subtractSet [odb::newSetFromRect $die_x0 $die_y0 $die_x1 $die_y1] $outline]]
if {[llength $notch_rects] != 1} {
  error "abstract: the die is not an L, its bounding box less the die is [llength $notch_rects] rectangles"
}
lassign [lindex $notch_rects 0] notch_x0 notch_y0 notch_x1 notch_y1

proc inside {x y} {
  foreach rect $::outline_rects {
    lassign $rect x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# Side that an edge faces: the direction in which a point just off its middle lies outside the die.
# An edge that is not on the bounding box belongs to the notch.
proc edge_side {edge} {
  lassign $edge x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2.0}]
  set y [expr {($y0 + $y1) / 2.0}]
  if {$y0 == $y1} {
    set facing [expr {[inside $x [expr {$y + 1}]] ? "south" : "north"}]
    set on_box [expr {$y0 == $::die_y0 || $y0 == $::die_y1}]
  } else {
    set facing [expr {[inside [expr {$x + 1}] $y] ? "west" : "east"}]
    set on_box [expr {$x0 == $::die_x0 || $x0 == $::die_x1}]
  }
  if {$on_box} {
    return $facing
  }
  dict get {south "notch top" east "notch left" north "notch bottom" west "notch right"} $facing
}

proc nearest_edge {x y} {
  set best ""
  foreach edge $::edges {
    lassign $edge x0 y0 x1 y1
    set px [expr {max(min($x, max($x0, $x1)), min($x0, $x1))}]
    set py [expr {max(min($y, max($y0, $y1)), min($y0, $y1))}]
    set distance [expr {hypot($x - $px, $y - $py)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $edge]
    }
  }
  lindex $best 1
}

# Pins
set signal_pins {}
set supply_pins {}
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      lappend shapes [list [[$pin_box getTechLayer] getName] [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
    }
  }
  if {![llength $shapes]} {
    error "abstract: port [$bterm getName] has no pin shape"
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supply_pins [list [$bterm getName] [$bterm getSigType] $shapes]
  } else {
    lappend signal_pins [list [$bterm getName] [$bterm getIoType] $shapes]
  }
}
set signal_pins [lsort -dictionary -index 0 $signal_pins]
foreach use {POWER GROUND} {
  if {[lsearch -index 1 $supply_pins $use] < 0} {
    error "abstract: no $use pin"
  }
}

# Obstructions
# Every routing layer is blocked over the L and never over the notch. Each signal pin keeps a channel from its
# shape out to its edge, a pitch wider on either side, because the notch pins stand 0.1 um inside the edge.
# The supply straps on M9 keep the 1 um spacing of wide metal.
set obstructions {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > 9} {
    continue
  }
  set name [$layer getName]
  set keep_out ""
  foreach pin $signal_pins {
    foreach shape [lindex $pin 2] {
      lassign $shape shape_layer x0 y0 x1 y1
      if {$shape_layer ne $name} {
        continue
      }
      lassign [nearest_edge [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] edge_x0 edge_y0 edge_x1 edge_y1
      if {$edge_y0 == $edge_y1} {
        set y0 [expr {min($y0, $edge_y0)}]
        set y1 [expr {max($y1, $edge_y0)}]
      } else {
        set x0 [expr {min($x0, $edge_x0)}]
        set x1 [expr {max($x1, $edge_x0)}]
      }
      set margin [$layer getPitch]
      set keep_out [add_rect $keep_out [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
    }
  }
  foreach pin $supply_pins {
    foreach shape [lindex $pin 2] {
      lassign $shape shape_layer x0 y0 x1 y1
      if {$shape_layer eq $name} {
        set keep_out [add_rect $keep_out [expr {$x0 - $dbu}] [expr {$y0 - $dbu}] [expr {$x1 + $dbu}] [expr {$y1 + $dbu}]]
      }
    }
  }
  set blocked [expr {$keep_out eq "" ? $outline : [odb::subtractSet $outline $keep_out]}]
  lappend obstructions $name [rect_list $blocked]
}

# LEF
proc lef_rect {rect} {
  lassign $rect x0 y0 x1 y1
  format "        RECT %s %s %s %s ;" [um $x0] [um $y0] [um $x1] [um $y1]
}

set lef [open $out/$design_name.lef w]
puts $lef "# Abstract of $design_name, written by flow/abstract.tcl from [file tail $::env(FLOW_DB)]."
puts $lef "# The outline is an L. SIZE gives its bounding box, and the notch from ([um $notch_x0], [um $notch_y0]) to\
  ([um $notch_x1], [um $notch_y1]) is free on every layer."
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO $design_name"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN $design_name 0 0 ;"
puts $lef "  SIZE [um [expr {$die_x1 - $die_x0}]] BY [um [expr {$die_y1 - $die_y0}]] ;"
foreach pin $signal_pins {
  lassign $pin name direction shapes
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION $direction ;"
  puts $lef "    USE SIGNAL ;"
  puts $lef "    PORT"
  foreach shape $shapes {
    puts $lef "      LAYER [lindex $shape 0] ;"
    puts $lef [lef_rect [lrange $shape 1 end]]
  }
  puts $lef "    END"
  puts $lef "  END $name"
}
foreach pin $supply_pins {
  lassign $pin name use shapes
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION INOUT ;"
  puts $lef "    USE $use ;"
  puts $lef "    PORT"
  foreach layer [lsort -unique [lmap shape $shapes { lindex $shape 0 }]] {
    puts $lef "      LAYER $layer ;"
    foreach shape $shapes {
      if {[lindex $shape 0] eq $layer} {
        puts $lef [lef_rect [lrange $shape 1 end]]
      }
    }
  }
  puts $lef "    END"
  puts $lef "  END $name"
}
puts $lef "  OBS"
foreach {layer rects} $obstructions {
  puts $lef "    LAYER $layer ;"
  foreach rect $rects {
    puts $lef [lef_rect $rect]
  }
}
puts $lef "  END"
puts $lef "END $design_name\n\nEND LIBRARY"
close $lef
puts "abstract: $out/$design_name.lef, [llength $signal_pins] signal pins, [llength $supply_pins] supply pins"

# Pin table
# Lanes are numbered in the PHY's order along the notch: from the east end of its top edge to the inner corner,
# then down its left edge.
set phy_lanes {rx0 tx0 rx1 tx1 rx2 tx2}
proc lane_of {port} {
  if {[regexp {^(rx|tx)([0-9])_} $port -> kind link] || [regexp {^(rx|tx)[0-9]?_?(?:clk|rst)([0-9])} $port -> kind link] \
      || [regexp {^(tx)([0-9])_fclk$} $port -> kind link]} {
    return $kind$link
  }
  return ""
}

set rows {}
foreach pin $signal_pins {
  lassign $pin name direction shapes
  lassign [lindex $shapes 0] layer x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2.0}]
  set y [expr {($y0 + $y1) / 2.0}]
  set side [edge_side [nearest_edge $x $y]]
  # Distance along the notch from the east end of its top edge
  set along ""
  if {$side eq "notch top"} {
    set along [expr {$notch_x1 - $x}]
  } elseif {$side eq "notch left"} {
    set along [expr {($notch_x1 - $notch_x0) + ($notch_y1 - $y)}]
  }
  set lane [lane_of $name]
  set phy_lane [expr {$lane eq "" ? "" : [lsearch $phy_lanes $lane] + 1}]
  lappend rows [list $name [string tolower $direction] $side $layer [um $x] [um $y] $lane $phy_lane $along]
}

# Notch pins are numbered along the notch, the others keep their order by side and position.
set notch_rows [lsort -real -index 8 [lmap row $rows { if {[lindex $row 8] eq ""} continue; set row }]]
set order 0
set numbered {}
foreach row $notch_rows {
  dict set numbered [lindex $row 0] [incr order]
}
set side_rank {west 0 north 1 east 2 "notch top" 3 "notch left" 4 south 5 "notch bottom" 6 "notch right" 7}
set sorted {}
foreach row $rows {
  lassign $row name direction side layer x y lane phy_lane
  set position [expr {[dict exists $numbered $name] ? [dict get $numbered $name] : ""}]
  set key [expr {[dict get $side_rank $side] * 1e6 + ($side in {west east} ? -$y : $x)}]
  if {$position ne ""} {
    set key [expr {[dict get $side_rank "notch top"] * 1e6 + $position}]
  }
  lappend sorted [list $key $name $direction $side $layer $x $y $lane $phy_lane $position]
}
set sorted [lsort -real -index 0 $sorted]

set csv [open $out/${design_name}_pins.csv w]
puts $csv "port,direction,side,layer,x_um,y_um,lane,phy_lane,notch_order"
foreach row $sorted {
  puts $csv [join [lrange $row 1 end] ,]
}
close $csv

set rst [open $out/${design_name}_pins.rst w]
puts $rst ".. Generated by flow/abstract.tcl from [file tail $::env(FLOW_DB)] (make views); do not edit by hand."
puts $rst ""
puts $rst ".. csv-table::"
puts $rst "   :header: port, dir, side, layer, x (um), y (um), lane, PHY lane, notch order"
puts $rst "   :widths: auto"
puts $rst ""
foreach row $sorted {
  lassign $row key name direction side layer x y lane phy_lane position
  puts $rst "   $name, $direction, $side, $layer, $x, $y, $lane, $phy_lane, $position"
}
close $rst
puts "abstract: [llength $sorted] ports in $out/${design_name}_pins.csv, [llength $notch_rows] of them along the notch"

# Netlists
write_verilog $out/$design_name.v
write_verilog -include_pwr_gnd $out/${design_name}_pg.v
