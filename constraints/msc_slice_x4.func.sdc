set clock_period 909
set port_load 10                    ;# fF, the top's wire up to its first repeater
source [file join [file dirname [info script]] msc_common.sdc]

# SCAN
# Functional mode holds the scan muxes on their data inputs.
set_case_analysis 0 [get_ports scan_en]

# PORT BUDGETS
# Every slice port is registered near its pin, and each interface group has
# one budget outside the slice, in ps, that holds in all four contexts. The
# derivative's top keeps the base's ports and I/O budgets, so its first cut
# takes the base slice's budgets.
set outside_budget {
  scan_en          637
  slice_id         637
  cfg_addr         600
  cfg_data         555
  cfg_id           590
  cfg_src          570
  cfg_valid        530
  cfg_write        545
  dram_cmd_addr    600
  dram_cmd_id      620
  dram_cmd_ready   560
  dram_cmd_size    605
  dram_cmd_valid   600
  dram_cmd_write   590
  dram_fill_data   620
  dram_fill_id     590
  dram_fill_ready  670
  dram_fill_valid  605
  dram_wb_data     630
  dram_wb_ready    570
  dram_wb_valid    580
  ft_in_data       620
  ft_in_ready      660
  ft_in_valid      580
  ft_out_data      625
  ft_out_ready     585
  ft_out_valid     580
  noc_req_addr     620
  noc_req_data     600
  noc_req_id       580
  noc_req_op       570
  noc_req_ready    660
  noc_req_valid    590
  noc_rsp_data     610
  noc_rsp_err      560
  noc_rsp_id       585
  noc_rsp_op       570
  noc_rsp_ready    575
  noc_rsp_valid    570
  rst_n            610
  scan_in          680
  scan_out         715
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
