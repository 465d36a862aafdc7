# Synthesis of gypsum_qm with gatesyn: gatesyn tools/synth.tcl OUT_DIR FILE_LIST SDC [CELL_LIST]
lassign $argv out_dir file_list sdc_file only_cells
source [file dirname [info script]]/../flow/settings.tcl
set_thread_count 4

# Libraries
# The first file sets the time unit (ps), so the macros' ns views come last.
foreach lib [corner_libs SS] {
  read_liberty $lib
}
foreach lib $macro_libs {
  read_liberty $lib
}
# A change made on spare cells is mapped onto their kinds alone (CELL_LIST); registers, clock gates and ties
# stay free.
if {$only_cells eq ""} {
  set_dont_use $dont_use_cells
} else {
  set_dont_use [concat $dont_use_cells *_ASAP7_75t_*]
  unset_dont_use [concat [string trim [read [open $only_cells]]] DFFHQNx1_ASAP7_75t_R DFFASRHQNx1_ASAP7_75t_R \
    ICGx1_ASAP7_75t_R [lindex $tie_high 0] [lindex $tie_low 0]]
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
set_tie_cells -high $tie_high -low $tie_low

# Registers
# Registers keep their names and polarity, so the equivalence and structure checks can pair them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Design and constraints
set sources [split [string trim [read [open $file_list]]] "\n"]
read_rtl -top $design_name {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages

report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_estimate > $out_dir/synth_estimate.txt
report_checks -path_count 20 -group_path_count 5 > $out_dir/synth_paths.txt
write_netlist $out_dir/synth.v
