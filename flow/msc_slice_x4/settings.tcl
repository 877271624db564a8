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
# macros and their halos. Left to the placer, it spread its registers up to
# the north edge of channel 2, and the worst ft_out_data path crossed the
# whole slice (-225.9 ps at placement).
set unit_regions {stream u_feedthrough {170.0 88.2 202.0 216.1}}

# SCAN
# The scan pins stand together at the north end of the spine edge.
set scan_pin_ends 1
