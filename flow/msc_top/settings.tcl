# DESIGN
set design_name       msc_top
set slice_master      msc_slice

# CELLS
set cell_vts          {R L}         ;# threshold flavours read, by LEF suffix
set slvt_setup_repair 0             ;# SLVT for setup repair of failing paths
set repair_area_per_period {}       ;# % of cell area that repair may spend on 1% of period; empty: the tool's own

# FLOORPLAN
set spine_width     125.0   ;# from the pins at its two ends
set margin_x          6.0   ;# outside the columns, east and west
set margin_y         10.0   ;# north and south, for the stream port buffers
set channel_target    8.0   ;# between the two slices of a column
set channel_max      12.0
set core_inset        1.08  ;# four rows
set slice_halo        2.0

# PINS
set pin_layers        {M3 M5 M7}
set pin_pitch_tracks  2
set pin_length        0.24  ;# meets the M7 minimum area at its width
set scan_segment     12.0   ;# north edge, west of the spine

# POWER
set via_strap_width   0.544 ;# M7 straps that carry the stacks, in VDD and VSS pairs
set via_strap_spacing 0.072
set via_strap_pitch   6.25
set m8_width          1.6
set m8_pitch          5.4   ;# the slice's M6 pin pitch
set m8_spacing_min    1.0   ;# wide-metal spacing on M8 and M9
set m9_width          2.0   ;# the widest that M9 allows
set m9_pitch          6.25
set lane_strap_width  0.024
set lane_strap_every  36    ;# stream pin pairs between lane straps
set bump_pitch       50.0
set bump_pad         16.0

# PLACEMENT
set place_density     0.5
set signal_layers     M2-M7
set clock_layers      M4-M7
set top_chains        4
set port_stage_depth  60.0  ;# spine end bands for the port registers
set region_vote_fanout 16   ;# wider nets (clock, reset, enables) cast no vote
set gate_lead        70.0   ;# ps, a bank gate before its flops until the tree is built

# SCAN WIRES
# Off in the base. A pitch above 0 builds the scan wires between the north
# pins and the named slices for delay, from buffers of the given cell.
set scan_wire_pitch   0.0   ;# um between buffers
set scan_wire_slices  {u_slice2 u_slice3}
set scan_wire_buffer  BUFx12f_ASAP7_75t_L
set scan_wire_layers  {}     ;# routing layers of the chains' nets, none given in the base

# CLOCK TREE
set clock_skew       25.0   ;# ps, the tree builder's own bound
set hold_margin       5.0   ;# ps
set hold_buffer_percent 100 ;# hold padding took about two buffers a register
set branch_root_buffer BUFx16f_ASAP7_75t_L
set branch_buffers    BUFx24_ASAP7_75t_L
set delay_buffer      BUFx4_ASAP7_75t_L
set output_buffer     BUFx4_ASAP7_75t_L   ;# one a port that a slice or a flop drives straight
set delay_chain_max   16

# ECO
# The ECO times the routed top on the same extraction as sign-off, with its
# parasitics read ahead of the constraints. On the layout of 525ed4a it then
# read the twenty worst port paths up to 2.9 ps better than sign-off. Its own
# estimate of the wires that it changes adds 5 ps: repaired up to 5 ps, its
# worst end stood at +7.5 ps by that estimate, and u_cfg.pending[1] read
# +2.4 ps once the layout was extracted. So setup is repaired up to 10 ps.
set eco_setup_margin 10.0   ;# ps

# FILL
# Each gap takes the widest cell of the list that fits, so the decaps and the
# wide fillers go in first and the narrow fillers close what is left. Fill
# goes in ahead of detailed routing, so that the router sees the decaps'
# M1 shapes.
set fill_cells [concat [lmap width {10 6 4 2 1} {string cat DECAPx$width _ASAP7_75t_R}] \
  {*}[lmap vt {R L} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
