source [file join [file dirname [info script]] .. msc_slice setup.tcl]
source [file join [file dirname [info script]] .. lib floorplan.tcl]
set block [ord::get_db_block]

# OUTLINE
# 25,153 um2 of SRAM and 3,210 um2 of synthesized cells at 46% give 61,659
# um2, or 202.7 x 304.1 um at 1:1.5. The width is 469 steps of 0.432 um, so a
# copy placed MY keeps its vertical tracks on the grid, and the height is
# 1,126 rows.
set die_width 202.608
set die_height 304.02
set margin 0.54
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

# TRACKS
make_slice_tracks

# DATA SRAMS
# Bands from the spine: interface to 20.5 um, tag block to 55.0 um, column A
# from 57.0 um, channel 1 of 24.2 um, column B from 114.5 um, channel 2 of
# 20.8 um and column C from 168.5 um. Rows are 108 um apart on the 2.16 um
# grid, where rows (0.27) and the M4 pin tracks (0.048) meet. Column C holds
# two macros, north and south, and its middle third holds the stream stage.
set column_x {A 57.024 B 114.48 C 168.48}
set row_y {218.16 110.16 2.16}
set data_places {
  A 0 MY  A 1 MY  A 2 MY
  B 0 R0  B 1 R0  B 2 R0
  C 0 R0  C 2 R0
}
foreach inst [macros_by_index fakeram7_256x256 8] {column row orientation} $data_places {
  place_macro -macro_name [$inst getName] -orientation $orientation -exact \
    -location [list [dict get $column_x $column] [lindex $row_y $row]]
  $inst setPlacementStatus FIRM
}

# TAG SRAMS
# Two stacks of four at the middle of the spine edge, mirrored so that both
# face the compare logic between them: 0 to 3 north to south with pins east,
# 4 to 7 with pins west. The stacks stand 17.8 um apart, so that the rows
# between them keep 14 um outside the macros' halos and get their taps. The
# 42.096 um step keeps the pins on the M4 tracks and leaves the macros' M4
# obstructions 0.096 um apart, since wide M4 needs 0.072 um: at 0.048 um the
# router left six spacing faults between them.
set tag_x {20.52 46.656}
set tag_step 42.096
set tag_bottom_y [expr {round(($die_height - 3 * $tag_step - 42.0) / 2 / 0.048) * 0.048}]
foreach inst [macros_by_index fakeram7_256x32 8] index {0 1 2 3 4 5 6 7} {
  set stack [expr {$index / 4}]
  set y [expr {$tag_bottom_y + (3 - $index % 4) * $tag_step}]
  place_macro -macro_name [$inst getName] -location [list [lindex $tag_x $stack] $y] \
    -orientation [lindex {MY R0} $stack] -exact
  $inst setPlacementStatus FIRM
}

# KEEP-OUTS AND TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.5 -halo_width_y 2 -row_min_width 14

# PINS
set pin_size {M3 {0.018 0.2} M4 {0.2 0.024} M5 {0.024 0.2} M6 {0.2 0.032}}
set pin_step 0.192

# Spine edge, north to south: scan, NoC, the configuration around the clock,
# DRAM. The scan pins stand at the north end, so that the top's wires to the
# far slices stay short.
set scan_pins [port_names {scan_en scan_in* scan_out*}]
set north_pins [concat $scan_pins \
  [link_pins noc_rsp_data* {noc_rsp_valid noc_rsp_ready noc_rsp_op* noc_rsp_err noc_rsp_id*}] \
  [link_pins noc_req_data* {noc_req_valid noc_req_ready noc_req_op* noc_req_id* noc_req_addr*}]]
place_west_pins $north_pins [expr {$die_height - 0.8}] $pin_step

set above_clock [port_names {slice_id* rst_n cfg_valid cfg_write cfg_addr*}]
set below_clock [port_names {cfg_data* cfg_src* cfg_id*}]
set middle_pins [concat $above_clock clk $below_clock]
set middle_y [expr {$die_height / 2 + [llength $above_clock] * $pin_step}]
place_west_pins $middle_pins $middle_y $pin_step

set south_pins [concat \
  [link_pins dram_cmd_addr* {dram_cmd_valid dram_cmd_ready dram_cmd_write dram_cmd_size* dram_cmd_id*}] \
  [link_pins dram_fill_data* {dram_fill_valid dram_fill_ready dram_fill_id*}] \
  [link_pins dram_wb_data* {dram_wb_valid dram_wb_ready}]]
set south_y [expr {$middle_y - ([llength $middle_pins] + 2) * $pin_step}]
place_west_pins $south_pins $south_y $pin_step

set north_end [expr {$die_height - 0.8 - ([llength $north_pins] - 1) * $pin_step}]
set south_end [expr {$south_y - ([llength $south_pins] - 1) * $pin_step}]
if {$north_end < $die_height / 2 + 2 * $pin_step || $north_end <= $middle_y || $south_y > $die_height / 2 || $south_end < 1.0} {
  error "spine pins overlap or leave their halves: north down to $north_end, south $south_y to $south_end um"
}
puts [format "spine pins: north %.1f to %.1f um, clock %.1f um, south %.1f to %.1f um" \
  [expr {$die_height - 0.8}] $north_end [expr {$die_height / 2}] $south_y $south_end]

# Stream pins: bit k of ft_in (north) and of ft_out (south) share one x over
# column C. The wires cross the macros, whose obstructions reach M4, so every
# pin is on M5, on every other track: the 290 pins take 27.8 um and leave the
# tracks between them to the supply straps.
set stream_pins [link_pins ft_in_data* {ft_in_valid ft_in_ready}]
set stream_span [expr {([llength $stream_pins] - 1) * 0.096}]
lassign [dict get $track M5] offset pitch
set column_c_x [dict get $column_x C]
set x [expr {$offset + round(($column_c_x + (33.25 - $stream_span) / 2 - $offset) / $pitch) * $pitch}]
foreach name [lmap name $stream_pins {string range $name 6 end}] {
  foreach {edge y} [list in [expr {$die_height - 0.1}] out 0.1] {
    place_pin -pin_name ft_${edge}_$name -layer M5 -location [list $x $y] -pin_size [dict get $pin_size M5]
  }
  set x [expr {$x + 0.096}]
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
