set clock_period 833
set port_load 10                    ;# fF, the top's wire up to its first repeater
source [file join [file dirname [info script]] msc_common.sdc]

# SCAN
# Functional mode holds the scan muxes on their data inputs.
set_case_analysis 0 [get_ports scan_en]

# PORT BUDGETS
# The 1.2 GHz grade's budgets outside the slice, in ps, made again by the
# method of the one rebudget (the specification, Port budgets of the 1.2 GHz
# grade) on the flat timing of the release 1.3 layouts at 833 ps with the
# grade's top budgets. scan_in has no positive slack for any split, so its
# wire is built for delay at the top and the slice keeps what its path needs.
# scan_en and slice_id are untimed in func at the top and keep the first
# cut, 70% of the period.
set outside_budget {
  scan_en          583
  slice_id         583
  cfg_addr         500
  cfg_data         510
  cfg_id           550
  cfg_src          510
  cfg_valid        485
  cfg_write        515
  dram_cmd_addr    575
  dram_cmd_id      540
  dram_cmd_ready   445
  dram_cmd_size    545
  dram_cmd_valid   535
  dram_cmd_write   515
  dram_fill_data   550
  dram_fill_id     525
  dram_fill_ready  565
  dram_fill_valid  470
  dram_wb_data     565
  dram_wb_ready    460
  dram_wb_valid    560
  ft_in_data       590
  ft_in_ready      540
  ft_in_valid      515
  ft_out_data      560
  ft_out_ready     515
  ft_out_valid     530
  noc_req_addr     550
  noc_req_data     545
  noc_req_id       520
  noc_req_op       500
  noc_req_ready    595
  noc_req_valid    505
  noc_rsp_data     580
  noc_rsp_err      520
  noc_rsp_id       530
  noc_rsp_op       515
  noc_rsp_ready    480
  noc_rsp_valid    535
  rst_n            440
  scan_in          605
  scan_out         650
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
