# 256-ROW DERIVATIVE
set design_name msc_slice_x4
set sram_masters {fakeram7_256x256 fakeram7_256x32}

# CELLS
# SLVT only on failing paths, in setup repair, as in the 1.2 GHz grade. The
# first placed run without it left the group tag read and the SRAM enables
# 49.5 and 48.4 ps short once the clock tree was in.
set slvt_setup_repair 1

# SUPPLY GRID
# Regular pairs up to column C, where the stream pins begin at 171.24 um.
# Over the pins, single-track pairs stand on the free tracks every 56 pins,
# VDD and VSS one pin apart, from pin 28 on.
set pdn_m5_straps {{0.3 5.4 32}}
set pdn_lane_straps {173.436 0.072 5.376 5}

# PLACEMENT
# Channel 1 takes the read data of six SRAMs and channel 2 that of column C.
set channel_blockages {{91.5 4 113 300} {149 4 167 300}}

# The stream stage stands in the free third of column C, between its two
# macros. Left to the placer, it spread its registers up to the north edge
# of channel 2, and the worst ft_out_data path crossed the whole slice
# (-225.9 ps at placement). Held in the whole free third (88.2 to 216.1 um),
# it put the register of ft_in_data[152] at 93 um, 211 um of wire from its
# north pin and a few from its south one: that input missed by 43.6 ps at
# sign-off and the output met by 5.1 ps. Its box is now a band of 50 um
# about the middle of the third, so that each side takes about half the
# way, and the repeaters of both sides stand in the free rows above and
# below it.
set unit_regions {stream u_feedthrough {170.0 127.2 202.0 177.2}}

# SCAN
# The scan pins stand together at the north end of the spine edge.
set scan_pin_ends 1

# REPAIR
# The slice's cells take 3,210 um2 of a 61,659 um2 die, so area is cheap
# here. At the tool's own price the routed repair of the fourth layout
# stopped with 1,965 ends failing and 26,264 um2 free, because further steps
# cost more area than they were priced at (1.2% of area for 1% of period).
# At 20% it goes on.
set repair_area_per_period 20

# The port buffers are kept from the tree on, so they keep the size that
# placement gave them. A BUFx2 left on ft_out_data[25] drove 174 um of wire
# over the south macro (51 fF, 448 ps of slew at the pin, 207 ps in all).
set port_buffer_sizes {60 BUFx12f_ASAP7_75t_L 25 BUFx6f_ASAP7_75t_L}
