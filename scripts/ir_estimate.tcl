# Static IR drop estimate of a placed or routed gypsum_qm, to judge the power grid before routing.
# Not a sign-off figure: instance powers come from an earlier sign-off power report (IR_POWER), SRAMs get the
# specification's power on top, and each supply is fed at points along its M9 pins.

source [file dirname [info script]]/../flow/setup.tcl
set block [ord::get_db_block]
set out $::env(IR_OUT)
set supply 0.7

# Instance powers
set sram_mw {fakeram7_2048x39 6.0 fakeregfile_128x64 2.5 fakeram7_256x34 2.0}
set table [open $::env(IR_POWER)]
gets $table header
if {[lrange [split $header \t] 0 1] ne {instance cell} || [lindex [split $header \t] end] ne "total_w"} {
  error "ir_estimate: $::env(IR_POWER) has no instance and total_w columns"
}
set known 0
set total 0.0
while {[gets $table line] >= 0} {
  set fields [split $line \t]
  set inst [$block findInst [lindex $fields 0]]
  if {$inst eq "NULL"} {
    continue
  }
  set watts [lindex $fields end]
  set master [[$inst getMaster] getName]
  if {[dict exists $sram_mw $master]} {
    set watts [expr {$watts + [dict get $sram_mw $master] / 1000.0}]
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  set total [expr {$total + $watts}]
  incr known
}
close $table
if {$known == 0} {
  error "ir_estimate: no instance of $::env(IR_POWER) is in the layout"
}
puts [format "ir_estimate: %d instances with %.1f mW" $known [expr {1000 * $total}]]

# Sources every 5 um along each M9 pin shape
set worst {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set sources [open $out/$net_name.sources w]
  set count 0
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} {
          continue
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
        for {set y [expr {[$box yMin] / double([$block getDbUnitsPerMicron]) + 1.0}]} \
            {$y < [$box yMax] / double([$block getDbUnitsPerMicron])} {set y [expr {$y + 5.0}]} {
          puts $sources [format "%.3f, %.3f, 1, %.3f" $x $y [expr {$net_name eq "VDD" ? $supply : 0.0}]]
          incr count
        }
      }
    }
  }
  close $sources
  if {$count == 0} {
    error "ir_estimate: $net_name has no M9 pin"
  }
  set_pdnsim_net_voltage -net $net_name -voltage [expr {$net_name eq "VDD" ? $supply : 0.0}]
  set report [sta::with_output_to_variable text [list analyze_power_grid -net $net_name -vsrc $out/$net_name.sources \
    -voltage_file $out/$net_name.voltage.csv]]
  if {![regexp {Worstcase IR drop:\s+([0-9.eE+-]+)} $text -> drop]} {
    error "ir_estimate: no worst drop in the report of $net_name"
  }
  puts [format "ir_estimate: %s worst drop %.1f mV, %.2f%% of %.2f V, over %d sources" $net_name [expr {1000 * $drop}] \
    [expr {100 * $drop / $supply}] $supply $count]
}
