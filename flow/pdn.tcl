# Power grid of gypsum_qm

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, with the block's supply pins on the M9 mesh
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# Pitches from the register files' current (specification, Power grid). M5 keeps the wide pitch, because
# each of its straps brings a via stack down to the rails that walls in nearby cell pins, and the small macros
# get M5 straps of their own. M6 is twice as dense, to spread their current to M7.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M6 and M8 both run east-west, so M7 straps under the mesh carry the current between them.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 arrays break the deck's cut spacing, so their cuts get a wider pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M7 M8}
# The same holds for V8 between the two mesh layers.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macros: the register files and head/tail tables get M5 straps of their own over their supply bars, clear of
# the pin edge, since at the core's pitch one of them may lie between two straps of a rail.
define_pdn_grid -name small_macros -voltage_domains CORE -macro -cells {fakeregfile_128x64 fakeram7_256x34} \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid small_macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.5
add_pdn_connect -grid small_macros -layers {M4 M5}
add_pdn_connect -grid small_macros -layers {M5 M6}

# The link memories are fed where the core's M5 straps cross their bars.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# Every macro's supply bars must be crossed by an M5 strap of each rail, or its current takes a long way round.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set macro [$inst getBBox]
  foreach net_name {VDD VSS} {
    set crossings 0
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box xMin] > [$macro xMin] && [$box xMax] < [$macro xMax] \
            && [$box yMin] < [$macro yMax] && [$box yMax] > [$macro yMin]} {
          incr crossings
        }
      }
    }
    if {$crossings == 0} {
      error "pdn: no $net_name strap on M5 crosses [$inst getName]"
    }
  }
}
