# Pin placement, sourced by the floorplan after the macros

# Nearest track of a layer to a coordinate across the layer's direction, in microns
proc nearest_track {layer_name coordinate} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set target [ord::microns_to_dbu $coordinate]
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $target) < abs($best - $target)} {
      set best $track
    }
  }
  return [ord::dbu_to_microns $best]
}

# Places ports in a row from x y on an edge, one pitch apart along dx dy (a unit step), each on a track of its
# layer. Each pin is set half its length in from the edge, along the inward normal nx ny, so that it lies inside
# the die. On the notch's edges a gap is added, because the router takes the notch for an obstruction and
# a pin that touches it breaks the spacing rules.
proc place_pin_row {ports layer x y dx dy nx ny {pitch ""} {gap 0.0}} {
  if {$pitch eq ""} {
    set pitch $::pin_pitch
  }
  set inset [expr {$::pin_length / 2.0 + $gap}]
  foreach port $ports {
    set pin_x [expr {$x + $nx * $inset}]
    set pin_y [expr {$y + $ny * $inset}]
    if {$dx != 0} {
      set pin_x [nearest_track $layer $pin_x]
    } else {
      set pin_y [nearest_track $layer $pin_y]
    }
    place_pin -pin_name $port -layer $layer -location [list $pin_x $pin_y]
    set x [expr {$x + $dx * $pitch}]
    set y [expr {$y + $dy * $pitch}]
  }
  return [list $x $y]
}

proc bus {name width} {
  set ports {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend ports "$name\[$bit\]"
  }
  return $ports
}

# 16 data pins, the lane clock, then the other 16 data pins and valid
proc lane_pins {data valid clock} {
  set bits [bus $data 32]
  concat [lrange $bits 0 15] [list $clock] [lrange $bits 16 31] [list $valid]
}

# Lanes on the notch's top edge, from its east end to the inner corner
set lane_y $inner_y
set lane_x [expr {$die_width - $core_margin - $lane_gap}]
foreach {kind link} {rx 0 tx 0 rx 1 tx 1} {
  if {$kind eq "rx"} {
    set ports [concat [lane_pins rx${link}_data rx${link}_valid rx_clk$link] [list rx_rst${link}_n]]
  } else {
    set ports [lane_pins tx${link}_data tx${link}_valid tx${link}_fclk]
  }
  lassign [place_pin_row $ports $pin_layer_vertical $lane_x $lane_y -1 0 0 1 $pin_pitch $notch_pin_gap] lane_x
  set lane_x [expr {$lane_x - $lane_gap}]
}

# The transmit clock and reset at the inner corner
place_pin_row {tx_rst_n tx_clk} $pin_layer_vertical [expr {$inner_x + 2 * $pin_pitch}] $lane_y -1 0 0 1 $pin_pitch $notch_pin_gap

# Lanes on the notch's left edge, from the inner corner down
set lane_x $inner_x
set lane_y [expr {$inner_y - $lane_gap}]
foreach {kind link} {rx 2 tx 2} {
  if {$kind eq "rx"} {
    set ports [concat [lane_pins rx${link}_data rx${link}_valid rx_clk$link] [list rx_rst${link}_n]]
  } else {
    set ports [lane_pins tx${link}_data tx${link}_valid tx${link}_fclk]
  }
  lassign [place_pin_row $ports $pin_layer_horizontal $lane_x $lane_y 0 -1 -1 0 $pin_pitch $notch_pin_gap] - lane_y
  set lane_y [expr {$lane_y - $lane_gap}]
}

# Enqueue on the west edge above the link strips, closer than the usual pitch where the edge is short
set ports [concat {enq_valid} [bus enq_desc 48] {enq_ready enq_resp_valid enq_resp_admit} [bus enq_resp_ptr 13]]
set first_y [expr {$die_height - $core_margin - $lane_gap}]
set strips_top [expr {$south + [master_height [slice_macro 0 fakeram7_2048x39]]}]
set room [expr {$first_y - $strips_top - $lane_gap}]
set pitch [expr {$track_pitch * floor(min($pin_pitch, $room / [llength $ports]) / $track_pitch)}]
place_pin_row $ports $pin_layer_horizontal 0 $first_y 0 -1 1 0 $pitch

# Dequeue on the north edge, over the ledger
set ports [concat {deq_valid} [bus deq_queue 10] {deq_free_valid} [bus deq_free_ptr 13] \
  {deq_ready deq_free_ready deq_resp_valid} [bus deq_resp_data 29]]
set first_x [expr {$arm_middle_x - [llength $ports] * $pin_pitch / 2.0}]
place_pin_row $ports $pin_layer_vertical $first_x $die_height 1 0 0 -1

# core_clk and its reset on the north edge, above the notch's inner corner
place_pin_row {core_rst_n core_clk} $pin_layer_vertical [expr {$inner_x - $pin_pitch}] $die_height 1 0 0 -1

# Scan under the link strips and the ring node east of them, on the south edge
set ports [concat {scan_en test_mode} [bus scan_in 10] [bus scan_out 10]]
place_pin_row $ports $pin_layer_vertical [expr {$core_margin + $lane_gap}] 0 1 0 0 1
set ports [concat {ring_rst_n ring_clk ring_in_frame} [bus ring_in_data 8] {ring_out_frame} [bus ring_out_data 8]]
place_pin_row $ports $pin_layer_vertical [expr {$strips_east + $lane_gap}] 0 1 0 0 1
