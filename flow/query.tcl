# Finding and measuring the design's objects by name

proc microns {dbu_value} {
  expr {$dbu_value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc master_width {inst} {
  microns [[$inst getMaster] getWidth]
}

proc master_height {inst} {
  microns [[$inst getMaster] getHeight]
}

proc snap_site {x} {
  expr {$::site_width * round($x / $::site_width)}
}

proc snap_row {y} {
  expr {$::row_height * round($y / $::row_height)}
}

# Snapping down keeps a macro that hangs from an edge inside the core
proc snap_row_down {y} {
  expr {$::row_height * floor($y / $::row_height)}
}

# Instances of one master below a hierarchy prefix such as u_engine.u_slice0
proc unit_macros {prefix master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match "$prefix.*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    error "no $master below $prefix"
  }
  set by_name {}
  foreach inst $found {
    lappend by_name [list [$inst getName] $inst]
  }
  return [lmap entry [lsort -dictionary -index 0 $by_name] { lindex $entry 1 }]
}

proc slice_macro {slice master} {
  set found [unit_macros u_engine.u_slice$slice $master]
  if {[llength $found] != 1} {
    error "slice $slice has [llength $found] instances of $master"
  }
  return [lindex $found 0]
}

# Standard cells below a hierarchy prefix
proc unit_cells {prefix} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && [string match "$prefix.*" [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc unit_area {prefix} {
  set area 0.0
  foreach inst [unit_cells $prefix] {
    set area [expr {$area + [master_width $inst] * [master_height $inst]}]
  }
  return $area
}

# Net seen through buffers and inverters: the nets a port reaches, or the nets that reach a port.
# Flops keep only QN in this kit, so a launch flop reaches its port through an inverter.
proc buffered_nets {net direction} {
  set nets [list $net]
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set cell [$iterm getInst]
      if {![regexp {^(BUF|HB|INV|CKINV|CKBUF)} [[$cell getMaster] getName]]} {
        continue
      }
      if {$direction eq "down" && [$iterm isInputSignal]} {
        set next [[$cell findITerm Y] getNet]
      } elseif {$direction eq "up" && [$iterm isOutputSignal]} {
        set next [[$cell findITerm A] getNet]
      } else {
        continue
      }
      if {$next ne "NULL"} {
        lappend nets $next
        lappend pending $next
      }
    }
  }
  return $nets
}

# The flops that capture a lane's input ports or launch its output ports
proc lane_flops {ports} {
  set block [ord::get_db_block]
  set flops {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set direction [expr {[$bterm getIoType] eq "INPUT" ? "down" : "up"}]
    foreach seen [buffered_nets $net $direction] {
      foreach iterm [$seen getITerms] {
        set cell [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {![regexp {^(DFF|SDF)} [[$cell getMaster] getName]]} {
          continue
        }
        if {($direction eq "down" && $pin eq "D") || ($direction eq "up" && $pin in {QN Q})} {
          dict set flops [$cell getName] $cell
        }
      }
    }
  }
  dict values $flops
}

# A region that holds a list of cells, taken out of any group they were in
proc cell_region {name box cells} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign [lmap value $box { ord::microns_to_dbu $value }] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    set old [$inst getGroup]
    if {$old ne "NULL"} {
      $old removeInst $inst
    }
    $group addInst $inst
  }
  puts [format "region %s: %.1f %.1f %.1f %.1f, %d cells" $name {*}$box [llength $cells]]
}
