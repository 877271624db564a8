set clock_period 909
set port_load 10                    ;# fF, the top's wire up to its first repeater
source [file join [file dirname [info script]] msc_common.sdc]

# SCAN
# Functional mode holds the scan muxes on their data inputs.
set_case_analysis 0 [get_ports scan_en]

# PORT BUDGETS
# Every slice port is registered near its pin, and each interface group has
# one budget outside the slice, in ps, that holds in all four contexts. The
# budgets come from the derivative's rebudget (the specification, Port
# budgets of the derivative), made by the method of the one rebudget on the
# flat timing of the derivative's first routed slice and top with the base's
# slice budgets as the first cut (runs/flat_ports_x4_before.rst). The untimed
# scan_en and slice_id keep the base's 637 ps.
set outside_budget {
  scan_en          637
  slice_id         637
  cfg_addr         545
  cfg_data         555
  cfg_id           560
  cfg_src          490
  cfg_valid        515
  cfg_write        525
  dram_cmd_addr    670
  dram_cmd_id      670
  dram_cmd_ready   520
  dram_cmd_size    630
  dram_cmd_valid   665
  dram_cmd_write   640
  dram_fill_data   635
  dram_fill_id     580
  dram_fill_ready  660
  dram_fill_valid  595
  dram_wb_data     690
  dram_wb_ready    550
  dram_wb_valid    630
  ft_in_data       645
  ft_in_ready      610
  ft_in_valid      540
  ft_out_data      655
  ft_out_ready     535
  ft_out_valid     530
  noc_req_addr     620
  noc_req_data     620
  noc_req_id       620
  noc_req_op       615
  noc_req_ready    680
  noc_req_valid    560
  noc_rsp_data     645
  noc_rsp_err      590
  noc_rsp_id       605
  noc_rsp_op       595
  noc_rsp_ready    580
  noc_rsp_valid    610
  rst_n            590
  scan_in          670
  scan_out         680
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

foreach {group budget} $outside_budget {
  set inputs [get_ports -quiet -filter "direction == input" $group*]
  set outputs [get_ports -quiet -filter "direction == output" $group*]
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $budget $inputs
    set_input_delay {*}$outside -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $budget $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
}
