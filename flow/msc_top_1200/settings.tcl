# 1.2 GHZ GRADE
set cell_vts          {R L SL}
set slvt_setup_repair 1
