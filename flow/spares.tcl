# Spare cells: clusters on a grid over the standard-cell area, and spare flops in the other clock domains
# (specification, Floorplan, Spare cells). Sourced by the placement stage after the first global placement,
# before the scan chains are stitched, so that the spare flops join their domain's chain.
#
# Every spare is named $spare_prefix<cluster>_<kind><index>. A gate's inputs are tied low through a tie cell of
# its cluster and its output stays open; a flop's D is tied low, SE is on scan_en, CLK on its clock port's
# net (the tree stage hangs it on an ungated leaf), and SI and QN are left to the stitching. Spares and their
# tie cells are held in place and kept from repair and resizing.

# The spare plan
# Clusters stand on a diamond grid: rows spare_pitch apart, a cluster every two pitches along a row, every other
# row offset by one pitch, which puts every point of the area within spare_pitch (Manhattan) of a grid point.
# Each grid cluster holds the base mix, one or two of every kind. Where registers stand more than
# spare_fill_radius from every cluster (beside macros, where grid points fall inside them), a cluster is added
# at the farthest such register. The centres of the diamonds with many registers of the slices, the ledger
# and the ring's register block get a dense cluster, with the kinds that a change of the pointer and register
# logic takes most. Spare flops of the other clock domains stand among their own domain's flops, away from
# the lane rows, each domain's registers within spare_fill_radius of one. The reach, which the spare report
# holds every register to, leaves room for the legalizer's moves.
set spare_flavour R
set spare_pitch 25.0
set spare_fill_radius 27.0
set spare_reach 35.0
set spare_cluster_widths {4.32 2.16}
set spare_tie_group 6
set spare_search 8
set spare_macro_margin 0.5
set spare_lane_margin 10.0
set spare_dense_units {u_engine.* u_ledger.* u_ring.u_registers.*}
set spare_dense_registers 250
set spare_fill_limit 60
set spare_domain_flops {rx_clk0 8 rx_clk1 8 rx_clk2 8 tx_clk 8 ring_clk 6}
set spare_masters {
  SDFH SDFHx1 INV INVx1 BUF BUFx2 NAND2 NAND2x1 NOR2 NOR2x1 AND2 AND2x2 AND3 AND3x1 AND4 AND4x1 AND5 AND5x1
  OR2 OR2x2 OR3 OR3x1 OR5 OR5x1 XOR2 XOR2x1 XNOR2 XNOR2x1 AOI21 AOI21x1 OAI21 OAI21x1 AOI22 AOI22x1 OAI22 OAI22x1
  AO21 AO21x1 AO22 AO22x1 AO221 AO221x1 AO32 AO32x1 AO332 AO332x1
  OA21 OA21x2 OA22 OA22x2 OA211 OA211x2 OA33 OA33x2 OA331 OA331x1 OA332 OA332x1
}
set spare_mixes {
  base {
    SDFH 2 INV 2 BUF 1 NAND2 1 NOR2 1 AND2 1 AND3 1 AND4 1 AND5 1 OR2 1 OR3 1 OR5 1 XOR2 1 XNOR2 1
    AOI21 1 OAI21 1 AOI22 1 OAI22 1 AO21 1 AO22 1 AO221 1 AO32 1 AO332 1 OA21 1 OA22 1 OA211 1 OA33 1 OA331 1 OA332 1
  }
  dense {
    SDFH 3 INV 4 NOR2 1 AND2 1 AND3 1 AND4 1 AND5 1 OR2 1 OAI22 1 AO21 1 AO221 2 AO32 3 AO332 1
    OA21 1 OA22 2 OA211 5 OA331 3 OA332 11
  }
  domain_flop {SDFH 1}
}

# Master of a kind, in the flavour the spares take
proc spare_master {kind} {
  set name [dict get $::spare_masters $kind]_ASAP7_75t_$::spare_flavour
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no master $name for kind $kind"
  }
  return $master
}

# A mix of settings.tcl as a list of kinds, each as often as its count
proc spare_kinds {mix} {
  set kinds {}
  dict for {kind count} [dict get $::spare_mixes $mix] {
    lappend kinds {*}[lrepeat $count $kind]
  }
  return $kinds
}

proc spare_is_flop {kind} {
  string match SDF* [dict get $::spare_masters $kind]
}

# Boxes, in DBU, that no cluster may overlap: macros with their halo and the spare margin, and the lane rows
# with the lane margin
proc spare_keepouts {} {
  set block [ord::get_db_block]
  set boxes {}
  set halo [ord::microns_to_dbu [expr {$::macro_halo + $::spare_macro_margin}]]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  lappend boxes {*}[spare_lane_boxes $::spare_lane_margin]
  return $boxes
}

# The lane rows' boxes, grown by a margin in um
proc spare_lane_boxes {margin {pattern lane_*}} {
  set block [ord::get_db_block]
  set grow [ord::microns_to_dbu $margin]
  set boxes {}
  foreach region [$block getRegions] {
    if {![string match $pattern [$region getName]]} {
      continue
    }
    foreach box [$region getBoundaries] {
      lappend boxes [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
        [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
    }
  }
  return $boxes
}

proc spare_overlaps {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
      return 1
    }
  }
  return 0
}

# True when rows cover the whole box, so that its cells can be legalized where they stand
proc spare_rows_cover {box rows} {
  lassign $box x0 y0 x1 y1
  set height [ord::microns_to_dbu $::row_height]
  for {set y $y0} {$y < $y1} {incr y $height} {
    set covered 0
    foreach row $rows {
      lassign $row a0 b0 a1 b1
      if {$a0 <= $x0 && $x1 <= $a1 && $b0 <= $y && $y < $b1} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      return 0
    }
  }
  return 1
}

# Cells of one cluster, laid out in rows from a lower left corner; returns the box they take
proc spare_cluster_box {x y width kinds} {
  set dbu_width [ord::microns_to_dbu $width]
  set height [ord::microns_to_dbu $::row_height]
  set cx 0
  set rows 1
  foreach kind $kinds {
    set w [[spare_master $kind] getWidth]
    if {$cx > 0 && $cx + $w > $dbu_width} {
      incr rows
      set cx 0
    }
    incr cx $w
  }
  list $x $y [expr {$x + $dbu_width}] [expr {$y + $rows * $height}]
}

proc spare_place_cells {cells x y width} {
  set dbu_width [ord::microns_to_dbu $width]
  set height [ord::microns_to_dbu $::row_height]
  set cx 0
  set cy 0
  foreach inst $cells {
    set w [[$inst getMaster] getWidth]
    if {$cx > 0 && $cx + $w > $dbu_width} {
      incr cy $height
      set cx 0
    }
    $inst setLocation [expr {$x + $cx}] [expr {$y + $cy}]
    $inst setPlacementStatus FIRM
    incr cx $w
  }
}

# Creates one cluster's cells at (x, y) in DBU: kinds in order, tie cells for groups of them
proc spare_cluster {name kinds x y domain_net} {
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set tie_master [[ord::get_db] findMaster [lindex $::tie_low 0]]
  set tie_pin [lindex $::tie_low 1]
  set cells {}
  set index {}
  set tie_net ""
  set tied 0
  set ties 0
  foreach kind $kinds {
    dict incr index $kind
    set inst [odb::dbInst_create $block [spare_master $kind] "$::spare_prefix${name}_${kind}_[dict get $index $kind]"]
    if {$tie_net eq "" || $tied >= $::spare_tie_group} {
      set tie [odb::dbInst_create $block $tie_master "$::spare_prefix${name}_tie$ties"]
      set tie_net [odb::dbNet_create $block "$::spare_prefix${name}_tie${ties}_net"]
      [$tie findITerm $tie_pin] connect $tie_net
      lappend cells $tie
      incr ties
      set tied 0
    }
    incr tied
    if {[spare_is_flop $kind]} {
      [$inst findITerm D] connect $tie_net
      [$inst findITerm SE] connect $scan_enable
      [$inst findITerm CLK] connect $domain_net
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
    }
    lappend cells $inst
  }
  return $cells
}

# Whether a register belongs to the units that the dense clusters serve
proc spare_dense_unit {name} {
  foreach pattern $::spare_dense_units {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# The nearest place to (x, y), in DBU, where a cluster of these kinds fits on rows and clear of the keep-outs,
# in steps of four sites and one row; returns {x y width} or ""
proc spare_spot {x y kinds rows keepouts} {
  set step_x [expr {4 * [ord::microns_to_dbu $::site_width]}]
  set step_y [ord::microns_to_dbu $::row_height]
  set site_dbu [ord::microns_to_dbu $::site_width]
  set row_dbu [ord::microns_to_dbu $::row_height]
  foreach width $::spare_cluster_widths {
    for {set ring 0} {$ring <= 4 * $::spare_search} {incr ring} {
      for {set dy [expr {-$ring}]} {$dy <= $ring} {incr dy} {
        foreach dx [lsort -unique [list [expr {$ring - abs($dy)}] [expr {abs($dy) - $ring}]]] {
          set px [expr {int(($x + $dx * $step_x) / $site_dbu) * $site_dbu}]
          set py [expr {int(($y + $dy * $step_y) / $row_dbu) * $row_dbu}]
          set box [spare_cluster_box $px $py $width $kinds]
          if {[spare_rows_cover $box $rows] && ![spare_overlaps $box $keepouts]} {
            return [list $px $py $width]
          }
        }
      }
    }
  }
  return ""
}

# A point inside keep-outs (a register in a lane row or its margin, or beside a macro) moved out of them
# across their nearest edges
proc spare_escape {point keepouts rows} {
  lassign $point x y
  set gap [ord::microns_to_dbu 0.5]
  for {set round 0} {$round < 4} {incr round} {
    set moved 0
    foreach box $keepouts {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set options [list [list [expr {$x - $x0}] [expr {$x0 - $gap}] $y] [list [expr {$x1 - $x}] [expr {$x1 + $gap}] $y] \
          [list [expr {$y - $y0}] $x [expr {$y0 - $gap}]] [list [expr {$y1 - $y}] $x [expr {$y1 + $gap}]]]
        foreach option [lsort -integer -index 0 $options] {
          lassign $option -> ox oy
          if {[spare_rows_cover [list $ox $oy [expr {$ox + 1}] [expr {$oy + 1}]] $rows]} {
            set x $ox
            set y $oy
            break
          }
        }
        set moved 1
      }
    }
    if {!$moved} {
      break
    }
  }
  list $x $y
}

# Points along the outlines of the lane rows whose names match a pattern: corners and every 4 um
proc spare_outline_points {pattern} {
  set along [ord::microns_to_dbu 4.0]
  set points {}
  foreach box [spare_lane_boxes 0.0 $pattern] {
    lassign $box x0 y0 x1 y1
    for {set x $x0} {$x <= $x1} {incr x $along} {
      lappend points [list $x $y0] [list $x $y1]
    }
    for {set y $y0} {$y <= $y1} {incr y $along} {
      lappend points [list $x0 $y] [list $x1 $y]
    }
    lappend points [list $x1 $y0] [list $x1 $y1]
  }
  return $points
}

proc spare_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Farthest point from a set of centres, and its distance
proc spare_farthest {points centres} {
  set worst -1
  set worst_point ""
  foreach point $points {
    set best ""
    foreach centre $centres {
      set d [spare_distance $point $centre]
      if {$best eq "" || $d < $best} {
        set best $d
      }
    }
    if {$best eq ""} {
      set best 1e12
    }
    if {$best > $worst} {
      set worst $best
      set worst_point $point
    }
  }
  list $worst $worst_point
}

proc insert_spares {report_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set keepouts [spare_keepouts]
  set pitch [ord::microns_to_dbu $::spare_pitch]
  set fill_radius [ord::microns_to_dbu $::spare_fill_radius]
  set base [spare_kinds base]
  set dense [spare_kinds dense]

  # Registers after the first placement: all of them, those of the dense units, and each domain's
  set registers {}
  set dense_registers {}
  set domain_registers {}
  foreach inst [$block getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend registers [list $x $y]
    if {[spare_dense_unit [$inst getName]]} {
      lappend dense_registers [list $x $y]
    }
    set port [clock_port [$inst findITerm CLK]]
    if {[dict exists $::spare_domain_flops $port]} {
      dict lappend domain_registers $port [list $x $y [expr {[$inst getGroup] ne "NULL"}]]
    }
  }

  # Grid clusters on the diamond grid
  set grid {}
  set skipped 0
  set row_index 0
  for {set gy [expr {[$core yMin] + $pitch / 2}]} {$gy < [$core yMax]} {incr gy $pitch} {
    set offset [expr {$row_index % 2 ? $pitch : 0}]
    for {set gx [expr {[$core xMin] + $pitch / 2 + $offset}]} {$gx < [$core xMax]} {incr gx [expr {2 * $pitch}]} {
      set spot [spare_spot $gx $gy $base $rows $keepouts]
      if {$spot eq ""} {
        incr skipped
      } else {
        lappend grid $spot
      }
    }
    incr row_index
  }

  set taken {}
  foreach spot $grid {
    lappend taken [spare_cluster_box {*}$spot $base]
  }

  # The lane rows' flops move along their rows in the later placement, so the fill covers each row's whole
  # outline: its corners and points every few microns along it stand for its flops.
  lappend registers {*}[spare_outline_points lane_*]

  # Fill clusters where registers are beyond the fill radius of every cluster; each register's distance to
  # its nearest cluster is kept up to date as clusters are added.
  set fills {}
  set nearest [lmap reg $registers { expr {1e12} }]
  set added $grid
  for {set k 0} {$k <= $::spare_fill_limit} {incr k} {
    set worst -1
    set index 0
    foreach reg $registers d $nearest {
      foreach centre $added {
        set c [spare_distance $reg $centre]
        if {$c < $d} {
          set d $c
        }
      }
      lset nearest $index $d
      if {$d > $worst} {
        set worst $d
        set point $reg
      }
      incr index
    }
    if {$worst <= $fill_radius} {
      break
    }
    if {$k == $::spare_fill_limit} {
      error [format "spares: a register at %.2f %.2f is still %.1f um from every cluster after %d fills" \
        {*}[lmap v $point { expr {$v / double($dbu)} }] [expr {$worst / double($dbu)}] $::spare_fill_limit]
    }
    set spot [spare_spot {*}[spare_escape $point $keepouts $rows] $base $rows [concat $keepouts $taken]]
    if {$spot eq "" || [spare_distance $spot $point] > $fill_radius} {
      error [format "spares: no room for a cluster within the fill radius of the register at %.2f %.2f" \
        {*}[lmap v $point { expr {$v / double($dbu)} }]]
    }
    lappend fills $spot
    lappend taken [spare_cluster_box {*}$spot $base]
    set added [list $spot]
  }

  # Dense clusters at the grid points and the diamonds' centres with many registers of the dense units
  # within one pitch, each clear of the clusters placed so far
  set taken {}
  foreach spot [concat $grid $fills] {
    lassign $spot x y width
    lappend taken [spare_cluster_box $x $y $width $base]
  }
  set dense_spots {}
  for {set gy [expr {[$core yMin] + $pitch / 2}]} {$gy < [$core yMax]} {incr gy $pitch} {
    for {set gx [expr {[$core xMin] + $pitch / 2}]} {$gx < [$core xMax]} {incr gx $pitch} {
      set count 0
      foreach reg $dense_registers {
        if {[spare_distance $reg [list $gx $gy]] <= $pitch} {
          incr count
        }
      }
      if {$count >= $::spare_dense_registers} {
        set spot [spare_spot $gx $gy $dense $rows [concat $keepouts $taken]]
        if {$spot ne ""} {
          lappend dense_spots [concat $spot $count]
          lassign $spot x y width
          lappend taken [spare_cluster_box $x $y $width $dense]
        }
      }
    }
  }

  set report [open $report_file w]
  puts $report [format "spares: diamond grid of pitch %.1f um, fill radius %.1f um, reach %.1f um, flavour %s" \
    $::spare_pitch $::spare_fill_radius $::spare_reach $::spare_flavour]
  puts $report "grid clusters [llength $grid] ($skipped grid points in macros or lane margins), fill clusters [llength $fills], dense clusters [llength $dense_spots]"
  set core_net [[$block findBTerm core_clk] getNet]
  set all_cells {}
  set index 0
  foreach {tag spots kinds} [list g $grid $base f $fills $base d $dense_spots $dense] {
    foreach spot $spots {
      lassign $spot x y width count
      set name [format "%s%02d" $tag $index]
      set cells [spare_cluster $name $kinds $x $y $core_net]
      spare_place_cells $cells $x $y $width
      lappend all_cells {*}$cells
      puts $report [format "cluster %s at %.2f %.2f: %d cells%s" $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
        [llength $cells] [expr {$count ne "" ? ", $count dense-unit registers within one pitch" : ""}]]
      incr index
    }
  }

  # Spare flops of the other domains: the first beside the domain's flop nearest the centroid of those away
  # from the lane rows, the next at the register farthest from those so far, moved out of the lane rows and
  # their margin, until every register of the domain is within the fill radius or the domain has its limit.
  set lane_boxes [spare_lane_boxes $::spare_lane_margin]
  set flop [list SDFH]
  dict for {port limit} $::spare_domain_flops {
    if {![dict exists $domain_registers $port]} {
      error "spares: $port clocks no flop"
    }
    set all {}
    set free {}
    foreach reg [dict get $domain_registers $port] {
      lassign $reg x y grouped
      lappend all [list $x $y]
      if {!$grouped && ![spare_overlaps [list $x $y [expr {$x + 1}] [expr {$y + 1}]] $lane_boxes]} {
        lappend free [list $x $y]
      }
    }
    if {![llength $free]} {
      error "spares: $port has no flop away from the lane rows"
    }
    set lanes [dict get {rx_clk0 lane_rx0 rx_clk1 lane_rx1 rx_clk2 lane_rx2 tx_clk lane_tx* ring_clk none} $port]
    lappend all {*}[spare_outline_points $lanes]
    set cx [expr {[tcl::mathop::+ {*}[lmap p $free { lindex $p 0 }]] / [llength $free]}]
    set cy [expr {[tcl::mathop::+ {*}[lmap p $free { lindex $p 1 }]] / [llength $free]}]
    set first ""
    foreach p $free {
      if {$first eq "" || [spare_distance $p [list $cx $cy]] < [spare_distance $first [list $cx $cy]]} {
        set first $p
      }
    }
    set spots [list [spare_spot {*}$first $flop $rows [concat $keepouts $taken]]]
    lappend taken [spare_cluster_box {*}[lindex $spots 0] $flop]
    while {[llength $spots] < $limit} {
      lassign [spare_farthest $all $spots] worst point
      if {$worst <= $fill_radius} {
        break
      }
      set spot [spare_spot {*}[spare_escape $point $keepouts $rows] $flop $rows [concat $keepouts $taken]]
      if {$spot eq "" || [lsearch -exact $spots $spot] >= 0} {
        break
      }
      lappend spots $spot
      lappend taken [spare_cluster_box {*}$spot $flop]
    }
    lassign [spare_farthest $all $spots] worst point
    set k 0
    foreach spot $spots {
      lassign $spot x y width
      set name "${port}_$k"
      set cells [spare_cluster $name [spare_kinds domain_flop] $x $y [[$block findBTerm $port] getNet]]
      spare_place_cells $cells $x $y $width
      lappend all_cells {*}$cells
      puts $report [format "cluster %s at %.2f %.2f: %d cells on %s" $name [expr {$x / double($dbu)}] \
        [expr {$y / double($dbu)}] [llength $cells] $port]
      incr k
    }
    puts $report [format "domain %s: %d spare flops, farthest register %.1f um" $port $k [expr {$worst / double($dbu)}]]
  }

  # Gates and tie cells are kept from repair and resizing, and so are their tie nets. Flops are left open,
  # since the stitching, the tree and hold repair connect their SI, QN and CLK; the spare report checks that
  # every spare keeps its master.
  foreach inst $all_cells {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [string match $::spare_prefix* [$net getName]]} {
        $net setDoNotTouch 1
      }
    }
  }
  set kinds {}
  foreach inst $all_cells {
    dict incr kinds [[$inst getMaster] getName]
  }
  puts $report "cells: [llength $all_cells]"
  foreach master [lsort [dict keys $kinds]] {
    puts $report "  $master [dict get $kinds $master]"
  }
  close $report
  puts "spares: [llength $grid] grid, [llength $fills] fill and [llength $dense_spots] dense clusters, [llength $all_cells] cells with their tie cells"
  return $all_cells
}

# After legalization, the spares stay where they are for the rest of the flow.
proc fix_spares {} {
  set fixed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $::spare_prefix* [$inst getName]]} {
      $inst setPlacementStatus FIRM
      incr fixed
    }
  }
  puts "spares: $fixed cells fixed"
}

proc release_spares {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $::spare_prefix* [$inst getName]]} {
      $inst setPlacementStatus PLACED
    }
  }
}
