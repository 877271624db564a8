# CLOCK
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have only a typical view, so they carry twice the derate.
foreach macro {fakeram7_64x256 fakeram7_64x21 fakeram7_256x256 fakeram7_256x32} {
  set views [get_lib_cells -quiet */$macro]
  if {[llength $views]} {
    set_timing_derate -cell_delay -early 0.90 $views
    set_timing_derate -cell_delay -late 1.10 $views
  }
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load $port_load [all_outputs]
