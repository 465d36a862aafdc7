# Flow settings for gypsum_qm, read by every stage

set design_name gypsum_qm
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# Libraries
# The cell libraries of one corner in every threshold flavour, LVT first.
set vt_flavours {LVT RVT SLVT}
proc corner_libs {corner} {
  global lib_dir vt_flavours
  set files {}
  foreach vt $vt_flavours {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      lappend files [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
    }
  }
  return $files
}
set macro_masters {fakeram7_2048x39 fakeram7_256x34 fakeregfile_128x64}
set macro_libs [lmap master $macro_masters { format %s/%s.lib $lib_dir $master }]
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {R L SL} { format %s/lef/asap7sc7p5t_28_%s_1x_220121a.lef $platform_dir $vt }]
set macro_lefs [lmap master $macro_masters { format %s/lef/%s.lef $platform_dir $master }]

# Synthesis
# DFFHQx4 has no scan twin, and scan flops are swapped in after the floorplan.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7*}
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}

# Floorplan
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
# The outline is fixed at its size of the RTL freeze: the specification's 52% of cells and macros over the
# L's core area with the synthesis of that commit, a box 1.5 times as wide as high and a notch of a quarter
# of it (specification, Floorplan). In sites and rows, so that it stays on the grid.
set core_sites 6233
set core_rows 831
set notch_sites 3117
set notch_rows 416
# Starting utilization the outline was derived at; the floorplan reports the one it gets
set utilization 0.52
# Scan, taps and repair may raise it to this before the clock tree
set utilization_ceiling 0.60
set core_margin 1.08
set macro_channel 8.0
set macro_halo 1.0
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Routing
# M1 is the cells' own pin layer: routed signal wire there jogs through pins, which walls in their neighbours
# and leaves V0 cuts that M1 overhangs on every side.
set signal_layers M2-M7
set clock_layers M2-M7
set pin_layer_horizontal M4
set pin_layer_vertical M5
# Density at which the link bands along the notch hold their adapters' registers, with room for their logic
set region_density 0.45
# Channel between ledger banks, whose pins all face west into it
set ledger_channel 10.0
set lane_row_depth 2.16
set lane_row_margin 1.0
set pin_pitch 0.96
set pin_length 0.084
# Gap between a notch pin and the notch's edge, more than the end-of-line spacing of M4 and M5
set notch_pin_gap 0.1
set track_pitch 0.048
set lane_gap 3.84

# Placement
set place_density 0.65
# Buffer at every port that switches
set port_buffer BUFx4_ASAP7_75t_L

# Spare cells carry one name prefix, by which the clock tree, repair and the ECO stage know them
# (flow/spares.tcl holds the spare plan).
set spare_prefix spare_
