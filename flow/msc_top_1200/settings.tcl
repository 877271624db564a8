# 1.2 GHZ GRADE
set cell_vts          {R L SL}
set slvt_setup_repair 1

# SLVT rows take SLVT fillers.
set fill_cells [concat [lmap width {10 6 4 2 1} {string cat DECAPx$width _ASAP7_75t_R}] \
  {*}[lmap vt $cell_vts {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
set scan_wire_pitch 110.0
set scan_wire_layers  M5-M7
