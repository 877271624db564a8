# SETUP REPAIR
# Where a grade allows it, SLVT is freed for setup repair alone and barred
# again for the rest. The repair then changes only cells of paths that miss
# (-few_cells): by default it resizes every cell, most on paths that meet.
# The level's setup names its other unusable cells in dont_use_cells.
proc repair_setup {args} {
  if {$::slvt_setup_repair} {
    unset_dont_use *_ASAP7_75t_SL
    set_dont_use [lsearch -all -inline -not $::dont_use_cells *_ASAP7_75t_SL]
    unset_dont_use ICGx2_ASAP7_75t_L
    lappend args -few_cells
  }
  repair_timing -setup {*}$args
  if {$::slvt_setup_repair} {
    set_dont_use *_ASAP7_75t_SL
  }
}
