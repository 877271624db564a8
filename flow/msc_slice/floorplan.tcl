source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib floorplan.tcl]
set block [ord::get_db_block]

# OUTLINE
# 12,942 um2 of SRAM and 3,899 um2 of synthesized cells at 46% give 36,611
# um2, or 156.2 x 234.3 um at 1:1.5. The width is rounded to a multiple of
# 0.432 um, where the site (0.054) and the M3 and M5 pitches (0.036, 0.048)
# meet, so a copy placed MY keeps its vertical tracks on the grid: 361 steps
# give 155.952 um. The height is 866 rows, 233.82 um. The core stays 0.54 um
# inside the die to keep the straps off the pins.
set die_width 155.952
set die_height 233.82
set margin 0.54
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

# TRACKS
# M3 and M5 start half a pitch in from the edge, which makes them symmetric
# about the middle of the slice.
make_slice_tracks

# MACROS
# Bands from the spine: interface to 30.5 um, tag stack and column A from
# 32.5 um, channel from 71.3 um, column B from 99.3 um, lane from 132.5 um.
# Macro y values sit on the 2.16 um grid where rows (0.27) and the M4 pin
# tracks (0.048) meet, so every SRAM pin lies on a track. The four data rows
# are 60.48 um apart, which leaves channels of 13.68 um between them.
set column_a_x 38.016
set column_b_x 99.252
set data_row_y {183.60 123.12 62.64 2.16}

# data SRAMs: 0 to 3 in column A, pins east; 4 to 7 in column B, pins west
foreach inst [macros_by_index fakeram7_64x256 8] index {0 1 2 3 4 5 6 7} {
  set y [lindex $data_row_y [expr {$index % 4}]]
  if {$index < 4} {
    place_macro -macro_name [$inst getName] -location [list $column_a_x $y] -orientation MY -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $column_b_x $y] -orientation R0 -exact
  }
  $inst setPlacementStatus FIRM
}

# tag SRAMs: one stack against column A, pins west, north to south in index
# order, centred on the clock pin with its lowest macro on the 0.048 um grid.
# The 11.28 um step keeps their pins on the M4 tracks and leaves 0.08 um
# between the macros' M4 obstructions, which wide M4 needs 0.072 um apart.
set tag_x [expr {$column_a_x - 5.51}]
set tag_step 11.28
set tag_stack_height [expr {7 * $tag_step + 11.2}]
set tag_bottom_y [expr {round(($die_height - $tag_stack_height) / 2 / 0.048) * 0.048}]
set tag_top_y [expr {$tag_bottom_y + 7 * $tag_step}]
foreach inst [macros_by_index fakeram7_64x21 8] index {0 1 2 3 4 5 6 7} {
  set y [expr {$tag_top_y - $index * $tag_step}]
  place_macro -macro_name [$inst getName] -location [list $tag_x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# KEEP-OUTS AND TAPS
# Rows within 1.5 um of a macro in x and 2 um in y are removed, and so are
# row pieces under 14 um, which would get no tap. The lane's rows then begin
# at 134.03 um, west of the stream pins, where the lane's own M5 strap pair
# can reach them.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.5 -halo_width_y 2 -row_min_width 14

# PINS
# Pins reach 0.2 um into the die, well short of the core.
set pin_size {M3 {0.018 0.2} M4 {0.2 0.024} M5 {0.024 0.2} M6 {0.2 0.032}}
set pin_step 0.192

# spine edge: NoC north, DRAM south, clock in the middle
set north_pins [concat \
  [link_pins noc_rsp_data* {noc_rsp_valid noc_rsp_ready noc_rsp_op* noc_rsp_err noc_rsp_id*}] \
  [link_pins noc_req_data* {noc_req_valid noc_req_ready noc_req_op* noc_req_id* noc_req_addr*}]]
place_west_pins $north_pins [expr {$die_height - 0.8}] $pin_step

set above_clock [port_names {scan_en scan_in* scan_out* slice_id* rst_n cfg_valid cfg_write cfg_addr*}]
set below_clock [port_names {cfg_data* cfg_src* cfg_id*}]
place_west_pins [concat $above_clock clk $below_clock] \
  [expr {$die_height / 2 + [llength $above_clock] * $pin_step}] $pin_step

set south_pins [concat \
  [link_pins dram_cmd_addr* {dram_cmd_valid dram_cmd_ready dram_cmd_write dram_cmd_size* dram_cmd_id*}] \
  [link_pins dram_fill_data* {dram_fill_valid dram_fill_ready dram_fill_id*}] \
  [link_pins dram_wb_data* {dram_wb_valid dram_wb_ready}]]
place_west_pins $south_pins [expr {$die_height / 2 - 7.2}] $pin_step

# Stream pins: bit k of ft_in (north) and of ft_out (south) share one x, and
# pairs alternate between M3 and M5 in steps of 0.144 um, the common pitch of
# both layers. The 145 pairs take 20.88 um, from 134.496 um to the east end
# of the core, and the lane's M5 straps stay west of them.
set stream_pins [link_pins ft_in_data* {ft_in_valid ft_in_ready}]
set x 134.496
foreach {m3_pin m5_pin} [lmap name $stream_pins {string range $name 6 end}] {
  foreach {edge y} [list in [expr {$die_height - 0.1}] out 0.1] {
    place_pin -pin_name ft_${edge}_$m3_pin -layer M3 -location [list [expr {$x + 0.018}] $y] \
      -pin_size [dict get $pin_size M3]
    place_pin -pin_name ft_${edge}_$m5_pin -layer M5 -location [list [expr {$x + 0.072}] $y] \
      -pin_size [dict get $pin_size M5]
  }
  set x [expr {$x + 0.144}]
}

# every port must have a place by now
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no pin"
  }
}

# OUTPUT
write_db $::env(FLOW_DIR)/floorplan.odb
write_def $::env(FLOW_DIR)/floorplan.def
