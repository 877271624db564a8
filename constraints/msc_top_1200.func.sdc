set clock_period 833
set port_load 4                     ;# fF, a controller input and a short wire
source [file join [file dirname [info script]] msc_common.sdc]

# SCAN
# Functional mode holds the scan muxes on their data inputs.
set_case_analysis 0 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# NOC PORTS
# Each subsystem budget keeps its share of the period that the 1.1 GHz grade
# gives it (450, 360 and 410 of 909 ps).
set noc_budget [expr {0.495 * $clock_period}]
set noc_inputs [get_ports -filter "direction == input" noc*]
set noc_outputs [get_ports -filter "direction == output" noc*]
set_input_delay {*}$outside -max $noc_budget $noc_inputs
set_input_delay {*}$outside -min 0 $noc_inputs
set_output_delay {*}$outside -max $noc_budget $noc_outputs
set_output_delay {*}$outside -min 0 $noc_outputs

# DRAM CHANNEL PORTS
set dram_budget [expr {0.396 * $clock_period}]
set dram_inputs [get_ports -filter "direction == input" dram*]
set dram_outputs [get_ports -filter "direction == output" dram*]
set_input_delay {*}$outside -max $dram_budget $dram_inputs
set_input_delay {*}$outside -min 0 $dram_inputs
set_output_delay {*}$outside -max $dram_budget $dram_outputs
set_output_delay {*}$outside -min 0 $dram_outputs

# CODEC STREAM PORTS
set codec_budget [expr {0.451 * $clock_period}]
set codec_inputs [get_ports -filter "direction == input" codec*]
set codec_outputs [get_ports -filter "direction == output" codec*]
set_input_delay {*}$outside -max $codec_budget $codec_inputs
set_input_delay {*}$outside -min 0 $codec_inputs
set_output_delay {*}$outside -max $codec_budget $codec_outputs
set_output_delay {*}$outside -min 0 $codec_outputs

# RESET AND SCAN PORTS
# These pins sit at the north edge beside the NoC pins and take the NoC share.
# rst_n reaches only the reset register beside its pin.
set north_inputs [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside -max $noc_budget $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs
set_output_delay {*}$outside -max $noc_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
