# The ECO's routed layout from its joined DEF: database, DEF, netlist, and timing on the extracted wires

source [file dirname [info script]]/settings.tcl
set out $::env(FLOW_OUT)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat [corner_libs SS] [corner_libs FF] $macro_libs] {
  read_liberty $lib
}
read_def $::env(FLOW_DEF)
source $platform_dir/setRC.tcl

write_db $out/7_eco.odb
write_def $out/7_eco.def
write_verilog $out/7_eco.v

set ::clock_tree_built 1
read_sdc -mode func $::env(FLOW_SDC)
read_sdc -mode shift $::env(FLOW_SHIFT_SDC)
foreach mode {func shift} {
  foreach corner {SS FF} {
    define_scene ${mode}_$corner -mode $mode -liberty [concat [corner_libs $corner] $macro_libs]
  }
  set_mode $mode
  set_propagated_clock [all_clocks]
}

proc worst {kind} {
  sta::with_output_to_variable text [list report_worst_slack -$kind]
  if {![regexp {worst slack \S+ (-?[0-9.]+)} $text -> slack]} {
    error "eco_routed: no worst $kind slack in '$text'"
  }
  return $slack
}

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/7_eco.spef
read_spef $out/7_eco.spef
puts [format "eco_routed: worst setup %.1f ps, worst hold %.1f ps" [worst max] [worst min]]
report_tns
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {capacitance slew fanout} -digits 1
