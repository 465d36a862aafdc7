# Clock trees of gypsum_qm: core_clk trunk and leaves, lane spines, forwarded clocks, repair after the tree

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/query.tcl
source [file dirname [info script]]/scan.tcl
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
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# Both modes at both corners
proc read_modes {} {
  read_sdc -mode func $::env(FLOW_SDC)
  read_sdc -mode shift $::env(FLOW_SHIFT_SDC)
}

read_modes
foreach mode {func shift} {
  foreach corner {SS FF} {
    define_scene ${mode}_$corner -mode $mode -liberty [concat [corner_libs $corner] $macro_libs]
  }
}
if {[info exists ::env(FLOW_HOOKS)]} {
  source $::env(FLOW_HOOKS)
}

# Clock wires
# The platform prices clock wires at 51 ohm/um, while M5, where the trunks run, has 19.
set_wire_rc -clock -layer M5

# Placing and wiring
# Each buffer is named after the net it drives, with _buf added, since a netlist may not give a cell and a
# net one name.
proc new_buffer {master name xy} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] ${name}_buf]
  lassign $xy x y
  $inst setLocation [ord::microns_to_dbu [snap_site $x]] [ord::microns_to_dbu [snap_row $y]]
  $inst setPlacementStatus PLACED
  return $inst
}

# Moves the load pins onto a new net that the buffer drives, and feeds the buffer from the given net
proc buffer_loads {buffer input_net loads net_name} {
  set net [odb::dbNet_create [ord::get_db_block] $net_name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  return $net
}

proc box_centre {box} {
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A macro's pin lies far from its centre, so macros are placed by their pin and cells by their outline.
proc iterm_xy {iterm} {
  if {[[$iterm getInst] isBlock]} {
    return [box_centre [$iterm getBBox]]
  }
  box_centre [[$iterm getInst] getBBox]
}

proc bterm_xy {name} {
  box_centre [[[ord::get_db_block] findBTerm $name] getBBox]
}

proc centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [iterm_xy $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc nearest {xy points} {
  set best ""
  dict for {name point} $points {
    if {$best eq "" || [distance $xy $point] < [distance $xy [dict get $points $best]]} {
      set best $name
    }
  }
  return $best
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_flop {inst} {
  regexp {^(SDFH|DFF)} [[$inst getMaster] getName]
}

proc is_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

proc lane_ports {kind lane} {
  set ports {}
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend ports "${kind}${lane}_data\[$bit\]"
  }
  lappend ports ${kind}${lane}_valid
}

# Flops whose data pin a port reaches through buffers
proc capture_flops {ports} {
  set flops {}
  foreach port $ports {
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach iterm [net_loads $net] {
        set inst [$iterm getInst]
        if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
          lappend flops $inst
        } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          lappend nets [[$inst findITerm Y] getNet]
        }
      }
    }
  }
  lsort -unique $flops
}

# Flops that drive a port through buffers and inverters
proc launch_flops {ports} {
  set flops {}
  foreach port $ports {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
      set driver [net_driver $net]
      if {$driver eq ""} {
        break
      }
      set inst [$driver getInst]
      if {[is_flop $inst]} {
        lappend flops $inst
        break
      }
      if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        break
      }
      set net [[$inst findITerm A] getNet]
    }
  }
  lsort -unique $flops
}

proc clock_pins {insts} {
  lmap inst $insts { $inst findITerm CLK }
}

# Points along the path from a to b, first north or south and then east or west, at even steps
proc path_points {a b count} {
  lassign $a ax ay
  lassign $b bx by
  set leg [expr {abs($by - $ay)}]
  set length [expr {$leg + abs($bx - $ax)}]
  set points {}
  for {set step 1} {$step <= $count} {incr step} {
    set along [expr {$length * $step / double($count)}]
    if {$along <= $leg} {
      lappend points [list $ax [expr {$ay + ($by > $ay ? $along : -$along)}]]
    } else {
      set across [expr {$along - $leg}]
      lappend points [list [expr {$ax + ($bx > $ax ? $across : -$across)}] $by]
    }
  }
  return $points
}

# Halves a group of sinks across its longer side until no part holds more than limit
proc split_sinks {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs [lmap iterm $sinks { lindex [iterm_xy $iterm] 0 }]
  set ys [lmap iterm $sinks { lindex [iterm_xy $iterm] 1 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set keyed [lmap iterm $sinks x $xs y $ys { list [expr {$wide ? $x : $y}] $iterm }]
  set ordered [lmap entry [lsort -real -index 0 $keyed] { lindex $entry 1 }]
  set half [expr {[llength $ordered] / 2}]
  concat [split_sinks [lrange $ordered 0 $half-1] $limit] [split_sinks [lrange $ordered $half end] $limit]
}

# Repair cells that land outside a lane row leave the row's group, which holds the lane's own flops only.
proc release_strays {} {
  set released 0
  foreach group [[ord::get_db_block] getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach inst [$group getInsts] {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set inside 0
      foreach boundary [$region getBoundaries] {
        if {$x >= [$boundary xMin] && $x <= [$boundary xMax] && $y >= [$boundary yMin] && $y <= [$boundary yMax]} {
          set inside 1
        }
      }
      if {!$inside && ![is_flop $inst]} {
        $group removeInst $inst
        incr released
      }
    }
  }
  puts "cts: released $released repair cells from the lane rows"
}

set hand_built {}

# SRAM clock pins
# The tree builder would give the macros a tree of their own, clocked well ahead of the registers, so their
# clock pins are taken off core_clk here and hung on the register tree's leaves once it is built.
set core_net [[$block findBTerm core_clk] getNet]
set held_pins {}
foreach iterm [$core_net getITerms] {
  if {[[$iterm getInst] isBlock]} {
    lappend held_pins $iterm
    $iterm disconnect
  }
}
puts "cts: [llength $held_pins] macro clock pins held off core_clk"

# core_clk branches
# Sinks go to the branch of their unit, and cells outside these units join the nearest branch.
set branch_units {
  slices {u_engine}
  ledger {u_ledger}
  links {u_link0 u_link1 u_token0 u_token1}
  link2 {u_link2 u_token2}
}
set branch_sinks {}
set other_sinks {}
foreach iterm [net_loads $core_net] {
  set unit [lindex [split [[$iterm getInst] getName] .] 0]
  set found ""
  dict for {branch units} $branch_units {
    if {$unit in $units} {
      set found $branch
    }
  }
  if {$found eq ""} {
    lappend other_sinks $iterm
  } else {
    dict lappend branch_sinks $found $iterm
  }
}
set branch_points [dict map {branch sinks} $branch_sinks { centroid $sinks }]
foreach iterm $other_sinks {
  dict lappend branch_sinks [nearest [iterm_xy $iterm] $branch_points] $iterm
}

# Clock gates leave their branch and are fed apart below
set gate_sinks {}
dict for {branch sinks} $branch_sinks {
  dict set gate_sinks $branch {}
  set registers {}
  foreach iterm $sinks {
    if {[is_gate [$iterm getInst]]} {
      dict lappend gate_sinks $branch $iterm
    } else {
      lappend registers $iterm
    }
  }
  dict set branch_sinks $branch $registers
}

# Taps
# Each branch's registers are halved across their longer side down to groups of at most 600, and each group
# gets a tap buffer at its centre, so the tree builder adds only the last levels.
set tap_limit 600
set tap_sinks {}
set tap_branch {}
dict for {branch sinks} $branch_sinks {
  set index 0
  foreach group [split_sinks $sinks $tap_limit] {
    dict set tap_sinks ${branch}_tap$index $group
    dict set tap_branch ${branch}_tap$index $branch
    incr index
  }
}

# core_clk trunk
# A root buffer below the pin drives one chain of repeaters to each branch point, a repeater at most every
# 100 um, and each branch buffer drives its taps. The branches' delays are evened out once the leaves stand.
set trunk_cell BUFx16f_ASAP7_75t_SL
set tap_cell BUFx12_ASAP7_75t_SL
set trunk_step 100.0
set root_xy [bterm_xy core_clk]
lset root_xy 1 [expr {[lindex $root_xy 1] - $core_margin - 2 * $row_height}]
set root [new_buffer $trunk_cell core_clk_root $root_xy]
set root_net [buffer_loads $root $core_net {} core_clk_root]
lappend hand_built $root
set branch_nets {}
set delay_points {}
set tree_nets {}
dict for {branch sinks} $branch_sinks {
  set point [centroid $sinks]
  set stages [expr {max(1, int(ceil([distance $root_xy $point] / $trunk_step)))}]
  set feed $root_net
  set step 0
  foreach xy [path_points $root_xy $point $stages] {
    incr step
    set name [expr {$step < $stages ? "core_clk_${branch}_$step" : "core_clk_$branch"}]
    set repeater [new_buffer $trunk_cell $name $xy]
    lappend hand_built $repeater
    set feed [buffer_loads $repeater $feed {} $name]
  }
  dict set branch_nets $branch $feed
  set taps [dict keys [dict filter $tap_branch value $branch]]
  foreach tap $taps {
    set buffer [new_buffer $tap_cell core_clk_$tap [centroid [dict get $tap_sinks $tap]]]
    lappend hand_built $buffer
    dict set delay_points $tap $buffer
    lappend tree_nets [buffer_loads $buffer $feed [dict get $tap_sinks $tap] core_clk_$tap]
  }
  puts [format "cts: core_clk branch %s at %.1f %.1f, %d sinks, %d repeaters, %d taps" \
    $branch {*}$point [llength $sinks] $stages [llength $taps]]
}

# Clock gates
# A gate and the tree behind it take about as long as a tap and its leaves, so each gate gets a feed buffer
# of its own from its branch buffer, beside the taps.
set group_sinks $tap_sinks
dict for {branch gates} $gate_sinks {
  foreach iterm $gates {
    set gate [$iterm getInst]
    set name [regsub -all {[^A-Za-z0-9_]+} [$gate getName] _]
    set feeder [new_buffer $tap_cell ${name}_feed [iterm_xy $iterm]]
    buffer_loads $feeder [dict get $branch_nets $branch] [list $iterm] ${name}_feed
    lappend hand_built $feeder
    dict set group_sinks $name [net_loads [[$gate findITerm GCLK] getNet]]
    dict set delay_points $name $feeder
    lappend tree_nets [[$gate findITerm GCLK] getNet]
  }
}
puts "cts: [expr {[dict size $group_sinks] - [dict size $tap_sinks]}] clock gates fed beside the taps"

# Receive lane spines
# Each lane's 33 capture flops hang on one buffer fed straight from the lane clock pin. The rest of the
# domain gets a tree of its own below a root buffer at the pin.
set spine_cell BUFx12_ASAP7_75t_SL
foreach lane {0 1 2} {
  set flops [capture_flops [lane_ports rx $lane]]
  if {[llength $flops] != 33} {
    error "cts: rx lane $lane has [llength $flops] capture flops, not 33"
  }
  set lane_net [[$block findBTerm rx_clk$lane] getNet]
  set spine [new_buffer $spine_cell rx_clk${lane}_spine [centroid [clock_pins $flops]]]
  buffer_loads $spine $lane_net [clock_pins $flops] rx_clk${lane}_spine
  set rest [lsearch -all -inline -not -exact [net_loads $lane_net] [$spine findITerm A]]
  set lane_root [new_buffer $trunk_cell rx_clk${lane}_root [bterm_xy rx_clk$lane]]
  lappend tree_nets [buffer_loads $lane_root $lane_net $rest rx_clk${lane}_tree]
  lappend hand_built $spine $lane_root
}

# Transmit lane spines and forwarded clocks
# A root buffer at the tx_clk pin feeds one spine for each lane's 33 launch flops, and each forwarded clock
# leaves from its lane's spine, so data and clock share every cell up to the launch. The forwarded clock's
# delay cells are added once the tree stands.
set delay_cell BUFx2_ASAP7_75t_SL
set tx_net [[$block findBTerm tx_clk] getNet]
set tx_root [new_buffer $trunk_cell tx_clk_root [bterm_xy tx_clk]]
set tx_feed [buffer_loads $tx_root $tx_net [net_loads $tx_net] tx_clk_root]
lappend hand_built $tx_root
set forward_drivers {}
foreach lane {0 1 2} {
  set flops [launch_flops [lane_ports tx $lane]]
  if {[llength $flops] != 33} {
    error "cts: tx lane $lane has [llength $flops] launch flops, not 33"
  }
  set spine [new_buffer $spine_cell tx${lane}_spine [centroid [clock_pins $flops]]]
  set spine_net [buffer_loads $spine $tx_feed [clock_pins $flops] tx${lane}_spine]
  lappend hand_built $spine
  set forward_net [[$block findBTerm tx${lane}_fclk] getNet]
  set driver [net_driver $forward_net]
  if {$driver ne "" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
    set forward [$driver getInst]
    [$forward findITerm A] disconnect
    [$forward findITerm A] connect $spine_net
  } else {
    set forward [new_buffer $delay_cell tx${lane}_fclk_driver [bterm_xy tx${lane}_fclk]]
    [$forward findITerm A] connect $spine_net
    [$forward findITerm Y] connect $forward_net
  }
  dict set forward_drivers $lane $forward
  lappend hand_built $forward
}
set rest {}
foreach iterm [net_loads $tx_feed] {
  if {![string match tx?_spine [[$iterm getInst] getName]]} {
    lappend rest $iterm
  }
}
set tx_tree_root [new_buffer $trunk_cell tx_clk_tree_root [bterm_xy tx_clk]]
lappend tree_nets [buffer_loads $tx_tree_root $tx_feed $rest tx_clk_tree]
lappend hand_built $tx_tree_root

# Other clocks
# A net behind a clock gate gets a tree only when it is listed.
lappend tree_nets [[$block findBTerm ring_clk] getNet]
foreach inst [$block getInsts] {
  if {[is_gate $inst] && [[$inst findITerm GCLK] getNet] ni $tree_nets} {
    lappend tree_nets [[$inst findITerm GCLK] getNet]
  }
}
detailed_placement

# Leaves
# Without a bound the tree builder spends skew on timing, so -max_skew holds it.
clock_tree_synthesis -clk_nets [lmap net $tree_nets { $net getName }] \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} -root_buf BUFx12_ASAP7_75t_SL -max_skew 35

# SRAM clock pins onto the register tree
# Each macro gets a strong buffer beside its clock pin, fed from the input of the nearest leaf buffer of
# core_clk, so that it is clocked with the registers around it. A macro's clock pin loads 25 fF.
set leaves {}
dict for {tap sinks} $tap_sinks {
  foreach iterm $sinks {
    set driver [net_driver [$iterm getNet]]
    dict set leaves [[$driver getInst] getName] [iterm_xy $driver]
  }
}
set macro_pins {}
foreach iterm $held_pins {
  dict lappend macro_pins [[$iterm getInst] getName] $iterm
}
dict for {macro pins} $macro_pins {
  set xy [iterm_xy [lindex $pins 0]]
  set leaf [$block findInst [nearest $xy $leaves]]
  # Escaped brackets in the instance name must not reach the net name, which parasitics files cannot carry.
  set name [regsub -all {[^A-Za-z0-9_]+} $macro _]_clock
  set buffer [new_buffer BUFx24_ASAP7_75t_SL $name $xy]
  buffer_loads $buffer [[$leaf findITerm A] getNet] $pins $name
  lappend hand_built $buffer
}

# Scan port registers
# The tree leaves a lane domain's leaves up to 200 ps apart, so the two port registers of each chain, which
# the stitching put side by side behind one clock gate or none, are clocked from one leaf: the last flop joins
# the first one's leaf net.
proc clock_origin {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set cell [$driver getInst]
    if {![regexp {^(BUF|HB|INV|CKINV|CKBUF)} [[$cell getMaster] getName]]} {
      return [$cell getName]
    }
    set net [[$cell findITerm A] getNet]
  }
}

set chain_clocks {}
dict for {domain chains} $scan_domains {
  foreach chain $chains {
    dict set chain_clocks $chain $domain
  }
}
set port_registers {}
for {set chain 0} {$chain < 10} {incr chain} {
  set first ""
  foreach net [buffered_nets [[$block findBTerm "scan_in\[$chain\]"] getNet] down] {
    foreach iterm [$net getITerms] {
      if {[is_flop [$iterm getInst]] && [[$iterm getMTerm] getName] eq "SI"} {
        set first [$iterm getInst]
      }
    }
  }
  set last ""
  foreach net [buffered_nets [[$block findBTerm "scan_out\[$chain\]"] getNet] up] {
    foreach iterm [$net getITerms] {
      if {[is_flop [$iterm getInst]] && [[$iterm getMTerm] getName] in {Q QN}} {
        set last [$iterm getInst]
      }
    }
  }
  if {$first eq "" || $last eq ""} {
    error "cts: scan chain $chain has no port register at one of its ends"
  }
  set leaf [[$first findITerm CLK] getNet]
  if {[clock_origin $first] ne [clock_origin $last]} {
    error "cts: the port registers of scan chain $chain are behind different clock gates"
  }
  lassign [$first getLocation] first_x first_y
  lassign [$last getLocation] last_x last_y
  set apart [expr {(abs($first_x - $last_x) + abs($first_y - $last_y)) / double([$block getDbUnitsPerMicron])}]
  if {$apart > 20.0} {
    puts [format "cts: WARNING the port registers of scan chain %d are %.1f um apart and keep their own leaves" $chain $apart]
    continue
  }
  if {[[$last findITerm CLK] getNet] ne $leaf} {
    [$last findITerm CLK] disconnect
    [$last findITerm CLK] connect $leaf
  }
  puts [format "cts: scan chain %d port registers %s and %s, %.1f um apart, on %s" $chain [$first getName] [$last getName] \
    $apart [$leaf getName]]
  dict set port_registers $chain [list $first $last [dict get $chain_clocks $chain]]
}
detailed_placement

# Constraints again, now that the tree stands, so that port budgets follow the registers' mean arrival
set ::clock_tree_built 1
read_modes
foreach mode {func shift} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

# Branch balance
# Taps and gates reach their registers at different times, mostly from the lengths of their trunks, so delay
# cells go in front of the early tap buffers and gate feeders until each lies within 10 ps of the latest.
# The latencies are taken on global routes, which price each wire on the layers it will be routed on. On
# placement estimates, with every clock wire on M5, the taps came out 32 ps apart after routing.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

proc routed_estimate {} {
  global_route
  estimate_parasitics -global_routing
}

routed_estimate
proc group_latency {group} {
  set sum 0.0
  set count 0
  foreach iterm [dict get $::group_sinks $group] {
    set inst [$iterm getInst]
    if {[is_flop $inst]} {
      set sum [expr {$sum + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
      incr count
    }
  }
  if {!$count} {
    return ""
  }
  expr {$sum / $count}
}

proc group_latencies {} {
  dict filter [dict map {group sinks} $::group_sinks { group_latency $group }] value {[0-9]*}
}

set latencies [group_latencies]
set target [tcl::mathfunc::max {*}[dict values $latencies]]
for {set round 0} {$round < 8} {incr round} {
  set early [dict keys [dict filter $latencies script {group latency} { expr {$target - $latency > 10.0} }]]
  if {![llength $early]} {
    break
  }
  foreach group $early {
    set point [dict get $delay_points $group]
    set delay [insert_buffer -buffer_cell $delay_cell -load_pins [list [$point getName]/A] \
      -buffer_name ${group}_delay_buf -net_name ${group}_delay]
    lappend hand_built [$block findInst [get_full_name $delay]]
  }
  routed_estimate
  set latencies [group_latencies]
}
set values [dict values $latencies]
puts [format "cts: %d taps and gates from %.1f to %.1f ps after %d rounds" \
  [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $round]
estimate_parasitics -placement

# Scan port registers to the mean
# Port budgets count from the mean clock arrival of all of a domain's registers. In a lane domain that mean
# lies with the receive FIFO's words, a clock gate and a subtree behind the ungated flops that end the chain,
# so delay cells go in front of the two port registers of each chain until they lie within 15 ps of it.
proc clock_arrival {pin} {
  get_property $pin arrival_max_rise
}

dict for {chain ends} $port_registers {
  lassign $ends first last clock
  set pins [list [$first getName]/CLK [$last getName]/CLK]
  set arrivals [lmap pin [all_registers -clock [get_clocks $clock] -clock_pins] { clock_arrival $pin }]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  for {set added 0} {$added < 16} {incr added} {
    if {[clock_arrival [get_pins [lindex $pins 0]]] > $mean - 15.0} {
      break
    }
    set delay [insert_buffer -buffer_cell $delay_cell -load_pins $pins -buffer_name scan${chain}_port_delay_buf \
      -net_name scan${chain}_port_delay]
    lappend hand_built [$block findInst [get_full_name $delay]]
    estimate_parasitics -placement
  }
  puts [format "cts: scan chain %d port registers at %.1f ps, %d delay cells, domain mean %.1f ps" $chain \
    [clock_arrival [get_pins [lindex $pins 0]]] $added $mean]
}

# Transmit lane balance
# The window at the pins is 60 ps wide once uncertainty is taken off, and on-chip variation takes most of the
# rest, so each lane's bits must leave close together. Placement repair leaves the launch flops and their
# inverters in mixed threshold flavours, which alone spread a lane by tens of picoseconds, so they are all put
# in SLVT first. Delay cells in front of the port buffers then even out the rest. One cell's delay is measured
# on the lane's earliest bit, and each bit gets the number of cells, up to three, that brings the lane's bits
# closest together.
proc port_arrival {port} {
  set pin [get_ports $port]
  expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}
}

proc launch_cells {port} {
  set cells {}
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set port_buffer [[net_driver $net] getInst]
  set net [[$port_buffer findITerm A] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    lappend cells $inst
    if {[is_flop $inst] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return $cells
}

proc to_slvt {inst} {
  set name [[$inst getMaster] getName]
  set master [[ord::get_db] findMaster [regsub {_ASAP7_75t_[A-Z]+$} $name _ASAP7_75t_SL]]
  if {$master ne "NULL" && [$master getName] ne $name} {
    $inst swapMaster $master
  }
}

proc delay_port {port} {
  global block delay_cell hand_built
  # The port buffer is kept from repair, so it is released for the insertion and held again after it.
  set buffer [[net_driver [[$block findBTerm $port] getNet]] getInst]
  set name [string map {[ _ ] {}} $port]
  $buffer setDoNotTouch 0
  set delay [insert_buffer -buffer_cell $delay_cell -load_pins [list [$buffer getName]/A] -buffer_name ${name}_delay_buf \
    -net_name ${name}_delay]
  $buffer setDoNotTouch 1
  lappend hand_built [$block findInst [get_full_name $delay]]
}

proc spread {arrivals} {
  expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}
}

# Cells for each bit that bring arrivals closest together, each bit with at least its given minimum
proc delay_counts {arrivals step minimum} {
  set best ""
  foreach anchor $arrivals {
    for {set shift 0} {$shift <= 3} {incr shift} {
      set target [expr {$anchor + $shift * $step}]
      set counts [lmap arrival $arrivals least $minimum {
        expr {min(3, max($least, round(($target - $arrival) / $step)))}
      }]
      set moved [lmap arrival $arrivals count $counts { expr {$arrival + $count * $step} }]
      set score [list [spread $moved] [tcl::mathop::+ {*}$counts]]
      if {$best eq "" || [lindex $score 0] < [lindex $best 0] - 0.05 \
          || (abs([lindex $score 0] - [lindex $best 0]) <= 0.05 && [lindex $score 1] < [lindex $best 1])} {
        set best [concat $score [list $counts]]
      }
    }
  }
  lindex $best 2
}

foreach lane {0 1 2} {
  set ports [lane_ports tx $lane]
  foreach port $ports {
    foreach inst [launch_cells $port] {
      to_slvt $inst
    }
  }
  estimate_parasitics -placement
  set arrivals [lmap port $ports { port_arrival $port }]
  set before [spread $arrivals]
  set added 0
  # A lane is left as it is unless cells of a typical delay would bring its bits 2 ps closer.
  set guess [delay_counts $arrivals 15.0 [lmap port $ports { expr 0 }]]
  set guessed [lmap arrival $arrivals count $guess { expr {$arrival + $count * 15.0} }]
  if {[spread $guessed] < $before - 2.0} {
    set first [lindex [lsort -real -indices $arrivals] 0]
    delay_port [lindex $ports $first]
    incr added
    estimate_parasitics -placement
    set step [expr {[port_arrival [lindex $ports $first]] - [lindex $arrivals $first]}]
    set minimum [lmap port $ports { expr {$port eq [lindex $ports $first] ? 1 : 0} }]
    foreach port $ports count [delay_counts $arrivals $step $minimum] {
      for {set cell [expr {$port eq [lindex $ports $first] ? 1 : 0}]} {$cell < $count} {incr cell} {
        delay_port $port
        incr added
      }
    }
    estimate_parasitics -placement
  }
  set arrivals [lmap port $ports { port_arrival $port }]
  puts [format "cts: tx lane %d, %d delay cells, data spread %.1f ps at the pins, %.1f ps before" $lane $added \
    [spread $arrivals] $before]
}

# Forwarded clock delay
# The port budget leaves a window from 40 ps before the forwarded clock to 20 ps after it once uncertainty is
# taken off, and setup and hold keep the same margin when the middle of a lane's data lies at its middle,
# 10 ps before the clock. Delay cells go in front of each forwarded clock's driver while the clock stays at
# least 6 ps ahead of that point. Routing moved a lane's data 3 to 6 ps earlier against its clock (runs 27 and
# 32), and the ECO stage then slows the clock to the window's middle by the delay cells' threshold flavour.
set window_middle -10.0
proc forward_offset {lane} {
  set data {}
  foreach port [lane_ports tx $lane] {
    lappend data [get_property [get_ports $port] arrival_max_rise] [get_property [get_ports $port] arrival_max_fall]
  }
  set clock [get_property [get_ports tx${lane}_fclk] arrival_max_rise]
  expr {([tcl::mathfunc::max {*}$data] + [tcl::mathfunc::min {*}$data]) / 2 - $clock}
}

dict for {lane forward} $forward_drivers {
  set step 15.0
  for {set added 0} {$added < 16} {incr added} {
    set offset [forward_offset $lane]
    if {$offset - $step < $window_middle + 6.0} {
      break
    }
    set delay [insert_buffer -buffer_cell $delay_cell -load_pins [list [$forward getName]/A] \
      -buffer_name tx${lane}_fclk_delay_buf -net_name tx${lane}_fclk_delay]
    lappend hand_built [$block findInst [get_full_name $delay]]
    estimate_parasitics -placement
    set step [expr {$offset - [forward_offset $lane]}]
  }
  puts [format "cts: tx lane %d, %d delay cells, data %+.1f ps from the forwarded clock" $lane $added [forward_offset $lane]]
}

# Chain branches of the launch flops
# A launch flop's output also feeds the next flop of its scan chain. That branch gets a buffer of its own, so
# that hold repair on the chain never pads the lane's data path, which is kept below.
foreach lane {0 1 2} {
  foreach port [lane_ports tx $lane] {
    set flop [lindex [launch_cells $port] end]
    if {![is_flop $flop]} {
      continue
    }
    set output [lindex [lmap iterm [$flop getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
    set chain_pins {}
    foreach iterm [net_loads [$output getNet]] {
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
        lappend chain_pins "[[$iterm getInst] getName]/SI"
      }
    }
    if {[llength $chain_pins]} {
      set name [string map {[ _ ] {}} $port]
      insert_buffer -buffer_cell $delay_cell -load_pins $chain_pins -buffer_name ${name}_chain_buf -net_name ${name}_chain
    }
  }
}
estimate_parasitics -placement

# Hand-built cells
# The trunk, taps, spines, macro buffers and delay cells keep their cells and places through repair. The
# forwarded clock nets keep theirs too, so that hold repair cannot pad a clock that is also timed as data.
foreach inst $hand_built {
  set_dont_touch [get_cells [$inst getName]]
}
foreach lane {0 1 2} {
  set net [[$block findBTerm tx${lane}_fclk] getNet]
  while {$net ne "NULL" && [$net getName] ne "tx${lane}_spine"} {
    set_dont_touch [get_nets [$net getName]]
    set net [[[net_driver $net] getInst] findITerm A]
    set net [$net getNet]
  }
}

# The transmit data paths keep their cells from the launch flop to the pin, so that hold repair cannot pad
# single bits of a balanced lane. Their hold is set by the forwarded clock's place in the window.
foreach lane {0 1 2} {
  foreach port [lane_ports tx $lane] {
    set net [[$block findBTerm $port] getNet]
    while {$net ne "NULL"} {
      set_dont_touch [get_nets [$net getName]]
      set driver [net_driver $net]
      if {$driver eq "" || [is_flop [$driver getInst]]} {
        break
      }
      set input [[$driver getInst] findITerm A]
      if {$input eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
  }
}

# Timing repair
repair_timing -setup -hold -setup_margin 10 -hold_margin 10
detailed_placement
release_strays
global_connect
check_placement -verbose
estimate_parasitics -placement

# Reports
report_clock_latency > $out/4_cts_latency.txt
report_clock_skew >> $out/4_cts_latency.txt
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -format end > $out/4_cts_ends.txt
report_checks -path_delay min -group_path_count 20 -format end >> $out/4_cts_ends.txt
report_checks -path_delay min_max -group_path_count 5 -fields {slew cap fanout} > $out/4_cts_paths.txt

write_db $out/4_cts.odb
write_def $out/4_cts.def
write_verilog $out/4_cts.v
