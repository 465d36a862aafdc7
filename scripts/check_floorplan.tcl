# Floorplan and scan targets of the placed gypsum_qm, for openroad:
# CHECK_DEF=placed.def CHECK_CHAINS=scan_chains.txt CHECK_SETTINGS=flow/settings.tcl CHECK_LIMITS=signoff/gypsum_qm.limits.toml
# openroad -exit scripts/check_floorplan.tcl

set passed 0
set failed 0
proc verdict {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS  $name  $detail"
  } else {
    incr failed
    puts "FAIL  $name  $detail"
  }
}

proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed ? 1 : 0}]
}

# Inputs
foreach name {CHECK_DEF CHECK_CHAINS CHECK_SETTINGS CHECK_LIMITS} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    verdict inputs 0 "$name is not set or not readable"
    finish
  }
}
source $::env(CHECK_SETTINGS)
set limit_top_layer ""
foreach line [split [read [open $::env(CHECK_LIMITS)]] "\n"] {
  regexp {^top_layer\s*=\s*"(\S+)"} $line -> limit_top_layer
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
source [file dirname [info script]]/../flow/query.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  expr {$value / double($::dbu)}
}

# Outline: the L from the die polygon, with its notch at the lower right
set points [$block getDieAreaPolygon]
set points [$points getPoints]
set xs {}
set ys {}
for {set i 0} {$i < [$points size]} {incr i} {
  lappend xs [um [[$points get $i] getX]]
  lappend ys [um [[$points get $i] getY]]
}
set die_width [tcl::mathfunc::max {*}$xs]
set die_height [tcl::mathfunc::max {*}$ys]
set inner_x $die_width
set inner_y $die_height
foreach x $xs y $ys {
  if {$x > 0 && $x < $die_width} {
    set inner_x $x
  }
  if {$y > 0 && $y < $die_height} {
    set inner_y $y
  }
}
set notch_share [expr {($die_width - $inner_x) * $inner_y / ($die_width * $die_height)}]
# The outline is the one fixed in the settings, to the nanometre
set want_width [expr {$core_sites * $site_width + 2 * $core_margin}]
set want_height [expr {$core_rows * $row_height + 2 * $core_margin}]
set want_notch_width [expr {$notch_sites * $site_width}]
set want_notch_height [expr {$notch_rows * $row_height + $core_margin}]
verdict outline [expr {[llength $xs] == 7 && abs($die_width - $want_width) < 0.001 && abs($die_height - $want_height) < 0.001 \
  && abs($die_width - $inner_x - $core_margin - $want_notch_width) < 0.001 && abs($inner_y - $want_notch_height) < 0.001}] \
  [format "box %.3f x %.3f um (settings %.3f x %.3f), notch %.1f x %.1f um (%.0f%% of the box)" $die_width $die_height \
  $want_width $want_height [expr {$die_width - $inner_x}] $inner_y [expr {100 * $notch_share}]]

# Utilization over the L's core, cells and macros
set m $core_margin
set l_area [expr {($die_width - 2 * $m) * ($die_height - 2 * $m) - ($die_width - $inner_x) * $inner_y}]
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set placed_utilization [expr {($cell_area + $macro_area) / $l_area}]
verdict utilization [expr {$placed_utilization >= $utilization - 0.01 && $placed_utilization <= $utilization_ceiling}] \
  [format "%.1f%% of the L's %.0f um2 (cells %.0f, macros %.0f); floorplan target %.0f%%, ceiling %.0f%%" \
  [expr {100 * $placed_utilization}] $l_area $cell_area $macro_area [expr {100 * $utilization}] [expr {100 * $utilization_ceiling}]]

# Macros: count, inside the L, apart from one another, fixed, and in their planned orientation
proc inside_l {x0 y0 x1 y1} {
  global m die_width die_height inner_x inner_y
  if {$x0 < $m - 1e-6 || $y0 < $m - 1e-6 || $x1 > $die_width - $m + 1e-6 || $y1 > $die_height - $m + 1e-6} {
    return 0
  }
  return [expr {!($x1 > $inner_x - $m + 1e-6 && $y0 < $inner_y + $m - 1e-6)}]
}
set expected {
  u_engine.u_slice*.fakeram7_2048x39 4 MY
  u_engine.u_slice*.fakeram7_256x34 4 R0
  u_ledger.*.fakeregfile_128x64 8 R0
  u_token0.*.fakeregfile_128x64 1 R0
  u_token1.*.fakeregfile_128x64 1 R0
  u_token2.*.fakeregfile_128x64 1 MY
}
set boxes {}
foreach macro $macros {
  set box [$macro getBBox]
  lappend boxes [list [$macro getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
foreach {pattern count orient} $expected {
  lassign [split $pattern .] unit
  set found 0
  set wrong {}
  foreach macro $macros {
    set key "[$macro getName].[[$macro getMaster] getName]"
    if {[string match $unit.* [$macro getName]] && [string match *.[lindex [split $pattern .] end] $key]} {
      incr found
      if {[$macro getOrient] ne $orient} {
        lappend wrong "[$macro getName] [$macro getOrient]"
      }
    }
  }
  verdict "macro_orientation $pattern" [expr {$found == $count && ![llength $wrong]}] "$found of $count in $orient $wrong"
}
set illegal {}
foreach macro $macros entry $boxes {
  lassign $entry name x0 y0 x1 y1
  if {![inside_l $x0 $y0 $x1 $y1] || [$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend illegal $name
  }
  foreach other $boxes {
    lassign $other other_name ox0 oy0 ox1 oy1
    if {$other_name ne $name && $x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
      lappend illegal "$name over $other_name"
    }
  }
}
verdict macros_legal [expr {![llength $illegal]}] "[llength $macros] macros inside the L and apart [lrange $illegal 0 4]"

# The link strips stand in one row from the south-west corner, pins facing east
set strips {}
foreach macro $macros entry $boxes {
  if {[[$macro getMaster] getName] eq "fakeram7_2048x39"} {
    lappend strips $entry
  }
}
set strips [lsort -real -index 1 $strips]
set row_ok [expr {[llength $strips] == 4}]
foreach strip $strips {
  if {abs([lindex $strip 2] - [lindex [lindex $strips 0] 2]) > 0.1} {
    set row_ok 0
  }
}
verdict link_strips $row_ok "[llength $strips] strips from x [format %.1f [lindex [lindex $strips 0] 1]] um in one row"

# Keep-outs: no cell in a macro's halo or in the notch
set intruders {}
foreach inst $cells {
  if {[$inst getPlacementStatus] eq "NONE"} {
    lappend intruders "[$inst getName] unplaced"
    continue
  }
  set box [$inst getBBox]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  if {![inside_l $x0 $y0 $x1 $y1]} {
    lappend intruders "[$inst getName] outside the L"
    continue
  }
  foreach entry $boxes {
    lassign $entry name mx0 my0 mx1 my1
    if {$x0 < $mx1 + $macro_halo - 1e-6 && $mx0 - $macro_halo + 1e-6 < $x1 && $y0 < $my1 + $macro_halo - 1e-6 && $my0 - $macro_halo + 1e-6 < $y1} {
      lappend intruders "[$inst getName] in the halo of $name"
    }
  }
}
verdict keep_outs [expr {![llength $intruders]}] "[llength $intruders] cells in a halo or outside the L [lrange $intruders 0 2]"

# Pins: sides, the PHY's lane order, and each lane clock in the middle of its 33 pins
proc pin_centre {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  set box [$bterm getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc ports_like {pattern} {
  lmap bterm [$::block getBTerms] { expr {[string match $pattern [$bterm getName]] ? [$bterm getName] : [continue]} }
}
proc on_edge {name edge} {
  global die_width die_height inner_x inner_y
  lassign [pin_centre $name] x y
  if {$x eq ""} {
    return 0
  }
  switch $edge {
    west { expr {$x < 0.2} }
    north { expr {$y > $die_height - 0.2} }
    south { expr {$y < 0.2 && $x < $inner_x} }
    notch_top { expr {abs($y - $inner_y) < 0.2 && $x > $inner_x} }
    notch_left { expr {abs($x - $inner_x) < 0.2 && $y < $inner_y} }
  }
}
set strips_top [tcl::mathfunc::max {*}[lmap strip $strips { lindex $strip 4 }]]
foreach {group patterns edge} {
  enqueue {enq_*} west
  dequeue {deq_* core_clk core_rst_n} north
  ring_and_scan {ring_* scan_* test_mode} south
} {
  set wrong {}
  set count 0
  foreach pattern $patterns {
    foreach name [ports_like $pattern] {
      incr count
      if {![on_edge $name $edge]} {
        lappend wrong $name
      } elseif {$group eq "enqueue" && [lindex [pin_centre $name] 1] < $strips_top} {
        lappend wrong "$name below the strips"
      }
    }
  }
  verdict "pin_side $group" [expr {$count > 0 && ![llength $wrong]}] "$count pins on the $edge edge [lrange $wrong 0 3]"
}
lassign [pin_centre core_clk] clock_x
verdict "pin core_clk" [expr {abs($clock_x - $inner_x) < 5.0}] [format "%.1f um from the notch's inner corner" [expr {abs($clock_x - $inner_x)}]]

# Lanes in order from the east end of the notch's top edge, then down its left edge
set lanes {
  rx0 {rx0_data* rx0_valid} rx_clk0 notch_top
  tx0 {tx0_data* tx0_valid} tx0_fclk notch_top
  rx1 {rx1_data* rx1_valid} rx_clk1 notch_top
  tx1 {tx1_data* tx1_valid} tx1_fclk notch_top
  rx2 {rx2_data* rx2_valid} rx_clk2 notch_left
  tx2 {tx2_data* tx2_valid} tx2_fclk notch_left
}
set edge_before ""
foreach {lane patterns clock edge} $lanes {
  if {$edge ne $edge_before} {
    set along_previous 1e9
    set edge_before $edge
  }
  set positions {}
  set off_edge {}
  foreach pattern $patterns {
    foreach name [ports_like $pattern] {
      lassign [pin_centre $name] x y
      lappend positions [expr {$edge eq "notch_top" ? $x : $y}]
      if {![on_edge $name $edge]} {
        lappend off_edge $name
      }
    }
  }
  lassign [pin_centre $clock] x y
  set clock_at [expr {$edge eq "notch_top" ? $x : $y}]
  set before [llength [lmap p $positions { expr {$p > $clock_at ? $p : [continue]} }]]
  set after [expr {[llength $positions] - $before}]
  set ordered [expr {[llength $positions] && [tcl::mathfunc::max {*}$positions] < $along_previous}]
  if {[llength $positions]} {
    set along_previous [tcl::mathfunc::min {*}$positions]
  }
  verdict "lane $lane" [expr {[llength $positions] == 33 && ![llength $off_edge] && [on_edge $clock $edge] && abs($before - $after) <= 1 && $ordered}] \
    "[llength $positions] pins on $edge, $before before and $after after $clock, in order: [expr {$ordered ? "yes" : "no"}] [lrange $off_edge 0 2]"
}
# Each lane's 33 capture or launch flops sit in a row at the notch edge, beside their pins
foreach {lane patterns clock edge} $lanes {
  set ports {}
  foreach pattern $patterns {
    lappend ports {*}[ports_like $pattern]
  }
  set along [lmap port $ports { lindex [pin_centre $port] [expr {$edge eq "notch_top" ? 0 : 1}] }]
  set low [expr {[tcl::mathfunc::min {*}$along] - 2 * $lane_row_margin}]
  set high [expr {[tcl::mathfunc::max {*}$along] + 2 * $lane_row_margin}]
  set flops [lane_flops $ports]
  set astray {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set x [um $x]
    set y [um $y]
    if {$edge eq "notch_top"} {
      set depth [expr {$y - $inner_y - $m}]
      set position $x
    } else {
      set depth [expr {$inner_x - $m - $x - [um [[$flop getMaster] getWidth]]}]
      set position $y
    }
    if {$depth < -0.01 || $depth > $lane_row_depth + 0.01 || $position < $low || $position > $high} {
      lappend astray [$flop getName]
    }
  }
  verdict "lane_row $lane" [expr {[llength $flops] == 33 && ![llength $astray]}] \
    "[llength $flops] flops, [llength $astray] beyond [format %.2f $lane_row_depth] um of the edge or off the pins [lrange $astray 0 1]"
}

lassign [pin_centre tx_clk] x y
lassign [pin_centre tx1_fclk] tx1_x
verdict "pin tx_clk" [expr {[on_edge tx_clk notch_top] && $x < $tx1_x && $x - $inner_x < 5.0}] [format "%.1f um east of the inner corner" [expr {$x - $inner_x}]]

# Scan chains: traced in the netlist from each scan_in to its scan_out, one clock domain each
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV|CKBUF)} $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}
# Loads of a net and of the buffers and inverters behind it, since repair may buffer a chain link with inverter pairs
proc loads_through_buffers {net} {
  set loads {}
  set ports {}
  set pending [list $net]
  set seen 0
  while {[llength $pending] && [incr seen] < 20000} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set cell [$iterm getInst]
      if {[regexp {^(BUF|HB|INV|CKINV|CKBUF)} [[$cell getMaster] getName]]} {
        set out [[$cell findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend pending $out
        }
      } else {
        lappend loads $iterm
      }
    }
  }
  list $loads $ports
}
proc next_scan_flop {net} {
  set found {}
  foreach iterm [lindex [loads_through_buffers $net] 0] {
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend found [$iterm getInst]
    }
  }
  return $found
}
proc follow_buffers {net} {
  lindex [lsearch -all -inline [lindex [loads_through_buffers $net] 1] scan_out*] 0
}

set chain_domains {0 core_clk 1 core_clk 2 core_clk 3 core_clk 4 core_clk 5 rx_clk0 6 rx_clk1 7 rx_clk2 8 tx_clk 9 ring_clk}
set traced {}
set in_chains 0
foreach {chain domain} $chain_domains {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set problems {}
  while {1} {
    set next [next_scan_flop $net]
    if {[llength $next] != 1} {
      break
    }
    set flop [lindex $next 0]
    lappend flops [$flop getName]
    set clock [clock_port [$flop findITerm CLK]]
    if {$clock ne $domain} {
      lappend problems "[$flop getName] on $clock"
    }
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL" || [llength $flops] > 100000} {
      break
    }
  }
  set ends_at [expr {$net eq "NULL" ? "" : [follow_buffers $net]}]
  if {$ends_at ne "scan_out\[$chain\]"} {
    lappend problems "ends at '$ends_at'"
  }
  if {[string match *sync_stage1* [lindex $flops end]]} {
    lappend problems "ends on a synchronizer's first stage"
  }
  incr in_chains [llength $flops]
  dict set traced $chain $flops
  verdict "chain $chain" [expr {[llength $flops] > 0 && ![llength $problems]}] "[llength $flops] flops on $domain [lrange $problems 0 2]"
}

# Every flop is in a chain but the reset synchronizers' own
set scan_flops 0
set outside {}
foreach inst $cells {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match SDFH* $name]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|DHL|DLL)} $name] && ![string match *reset_stage* [$inst getName]]} {
    lappend outside [$inst getName]
  }
}
verdict scan_coverage [expr {$scan_flops == $in_chains && ![llength $outside]}] \
  "$in_chains of $scan_flops scan flops in chains, [llength $outside] other flops outside the reset synchronizers [lrange $outside 0 2]"

# The flow's chain report agrees with the netlist, line by line
set report [open $::env(CHECK_CHAINS)]
set listed {}
set chain ""
set unparsed {}
set line_number 0
while {[gets $report line] >= 0} {
  incr line_number
  if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> chain domain count]} {
    dict set listed $chain {}
  } elseif {[regexp {^  (\S+)$} $line -> name] && $chain ne ""} {
    dict lappend listed $chain $name
  } else {
    lappend unparsed $line_number
  }
}
close $report
set mismatched {}
foreach {chain domain} $chain_domains {
  if {![dict exists $listed $chain] || [dict get $listed $chain] ne [dict get $traced $chain]} {
    lappend mismatched $chain
  }
}
verdict chain_report [expr {![llength $unparsed] && ![llength $mismatched]}] \
  "unparsed lines [lrange $unparsed 0 4], chains that differ from the netlist [lrange $mismatched 0 4]"

# Routing layers: signals and pins stay at M7 and below, and signals start at M2, above the cells' pins
set bottom_signal [lindex [split $signal_layers -] 0]
set top_signal [lindex [split $signal_layers -] end]
set top_level [[[ord::get_db_tech] findLayer $top_signal] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
verdict routing_layers [expr {$bottom_signal eq "M2" && $top_signal eq $limit_top_layer && ![llength $high_pins]}] \
  "signals $signal_layers against M2 and the limit $limit_top_layer, [llength $high_pins] pins above it"

finish
