# Liberty model of gypsum_qm at one corner, from the final layout and that corner's parasitics
#
# One corner a session: with several loaded, the fast model takes the slow clock-to-output times.
# The SDC has no set_driving_cell lines, or the clock ports' driver would be counted into every arc.

source [file dirname [info script]]/settings.tcl
set corner $::env(FLOW_CORNER)
set out $::env(FLOW_OUT)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat [corner_libs $corner] $macro_libs] {
  read_liberty $lib
}
read_db $::env(FLOW_DB)
read_spef $::env(FLOW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Layout tool settings
# The models must time the block as sign-off's timer does, and a tool whose defaults differ gets its
# settings from the file named here.
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $::env(FLOW_SETTINGS)
}

report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
write_timing_model -library_name ${design_name}_$corner -cell_name $design_name $out/${design_name}_$corner.lib
