# Scan flops and chains

# Chains by clock domain, in scan port order
set scan_domains {
  core_clk {0 1 2 3 4}
  rx_clk0  {5}
  rx_clk1  {6}
  rx_clk2  {7}
  tx_clk   {8}
  ring_clk {9}
}

# DFFHQNx1-3 become SDFHx1-3 of the same flavour, with SE on scan_en and SI left for the stitching.
# The reset synchronizers' DFFASRHQNx1 flops have no scan twin and stay as they are.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive flavour]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
  }
  puts "scan: $swapped flops swapped to SDFH"
}

# The clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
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

# Serpentine order over bands of 5 um, so that neighbours in a chain are neighbours on the die
proc serpentine_key {inst} {
  lassign [$inst getLocation] x y
  set band [expr {int([microns $y] / 5.0)}]
  set along [expr {$band % 2 ? -$x : $x}]
  return [list $band $along]
}

proc compare_serpentine {a b} {
  lassign [lindex $a 0] band_a along_a
  lassign [lindex $b 0] band_b along_b
  if {$band_a != $band_b} {
    return [expr {$band_a < $band_b ? -1 : 1}]
  }
  if {$along_a != $along_b} {
    return [expr {$along_a < $along_b ? -1 : 1}]
  }
  return 0
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc output_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Takes the tie cell or buffer off an output port and drives the port from a buffer on net
proc drive_port {block port net buffer_name} {
  set port_net [port_net $block $port]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set old [$iterm getInst]
      $iterm disconnect
      set still_used 0
      foreach other [$old getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          set still_used 1
        }
      }
      if {!$still_used} {
        odb::dbInst_destroy $old
      }
    }
  }
  set master [[ord::get_db] findMaster $::port_buffer]
  set buffer [odb::dbInst_create $block $master $buffer_name]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  return $buffer
}

# A flop may end a chain unless it belongs to a lane row, whose capture and launch flops are clocked apart,
# or it is a synchronizer's first stage.
# Nor does a spare flop end a chain, since an ECO that takes one changes only its D.
proc chain_end_ok {inst} {
  expr {[$inst getGroup] eq "NULL" && ![string match *sync_stage1* [$inst getName]] && \
    ![string match $::spare_prefix* [$inst getName]]}
}

# The clock gate that drives a flop's clock pin, or "" where the clock comes straight from its port
proc clock_gate_of {inst} {
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

proc stitch_scan_chains {report_file} {
  global scan_domains
  set block [ord::get_db_block]

  # Scan flops by domain
  set members {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $scan_domains $port]} {
      error "scan: [$inst getName] is clocked from '$port', which has no chain"
    }
    dict lappend members $port [list [serpentine_key $inst] $inst]
  }

  set report [open $report_file w]
  dict for {domain chains} $scan_domains {
    set ordered [lmap entry [lsort -command compare_serpentine [dict get $members $domain]] { lindex $entry 1 }]
    set total [llength $ordered]
    set count [llength $chains]
    set index 0
    foreach chain $chains {
      set first [expr {$index * $total / $count}]
      set last [expr {($index + 1) * $total / $count - 1}]
      set flops [lrange $ordered $first $last]

      # The first and last flops are the chain's port registers, timed against the mean clock arrival of
      # the domain's port registers. The first is an ungated flop where the chain has one, and the last is
      # the nearest flop to it behind the same clock gate or none, so that the tree stage can clock both
      # from one leaf.
      set candidates [lsearch -all [lmap flop $flops { chain_end_ok $flop }] 1]
      set ungated {}
      foreach position $candidates {
        if {[clock_gate_of [lindex $flops $position]] eq ""} {
          lappend ungated $position
        }
      }
      set head [lindex [expr {[llength $ungated] ? $ungated : $candidates}] 0]
      if {$head eq ""} {
        error "scan: chain $chain has no flop that can end it"
      }
      set head_flop [lindex $flops $head]
      set head_gate [clock_gate_of $head_flop]
      lassign [$head_flop getLocation] head_x head_y
      set tail ""
      set best ""
      foreach position $candidates {
        set flop [lindex $flops $position]
        if {$position == $head || [clock_gate_of $flop] ne $head_gate} {
          continue
        }
        lassign [$flop getLocation] x y
        set distance [expr {abs($x - $head_x) + abs($y - $head_y)}]
        if {$best eq "" || $distance < $best} {
          set best $distance
          set tail $position
        }
      }
      if {$tail eq ""} {
        error "scan: chain $chain has no second flop on the clock of [$head_flop getName]"
      }
      set tail_flop [lindex $flops $tail]
      set flops [lreplace $flops [expr {max($head, $tail)}] [expr {max($head, $tail)}]]
      set flops [lreplace $flops [expr {min($head, $tail)}] [expr {min($head, $tail)}]]

      # The chain runs out over every other flop and back over the rest, so that it ends where it began
      # without a long last hop, which would pull the last flop away from the first.
      set out {}
      set back {}
      foreach {even odd} $flops {
        lappend out $even
        if {$odd ne ""} {
          set back [linsert $back 0 $odd]
        }
      }
      set flops [concat [list $head_flop] $out $back [list $tail_flop]]

      set net [port_net $block "scan_in\[$chain\]"]
      foreach flop $flops {
        [$flop findITerm SI] connect $net
        set net [output_net $block [$flop findITerm QN] "scan_chain${chain}_[$flop getId]"]
      }
      set buffer [drive_port $block "scan_out\[$chain\]" $net "scan_out${chain}_buffer"]
      $buffer setLocation {*}[[lindex $flops end] getLocation]
      $buffer setPlacementStatus PLACED
      puts $report "chain $chain $domain [llength $flops]"
      foreach flop $flops {
        puts $report "  [$flop getName]"
      }
      incr index
    }
  }
  close $report
}
