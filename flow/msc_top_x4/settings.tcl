# 256-ROW DERIVATIVE
set design_name       msc_top_x4
set slice_master      msc_slice_x4

# CELLS
set cell_vts          {R L SL}
set slvt_setup_repair 1

# SLVT rows take SLVT fillers.
set fill_cells [concat [lmap width {10 6 4 2 1} {string cat DECAPx$width _ASAP7_75t_R}] \
  {*}[lmap vt $cell_vts {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]

# SCAN WIRES
# Built for delay from the first placed run, as in the 1.2 GHz grade.
set scan_wire_pitch 110.0
set scan_wire_layers  M5-M7

# REPAIR
# The top's cells take about a tenth of its free rows. At the tool's own
# price its routed repair stopped with 80,559 um2 free, since further steps
# cost more area than they were priced at (1.2% of area for 1% of period).
set repair_area_per_period 20
