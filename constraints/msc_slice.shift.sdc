set clock_period 5000
set port_load 10                    ;# fF, the top's wire up to its first repeater
source [file join [file dirname [info script]] msc_common.sdc]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# PORT BUDGETS
# Every slice port is registered near its pin. The slice keeps at most 30% of
# the period between pin and register and the top's wire gets the rest, so
# 0.7 * 5000 ps = 3500 ps lies outside the slice on every port.
set slice_share 0.3
set outside_budget [expr {int(ceil((1.0 - $slice_share) * $clock_period))}]

set inputs [delete_from_list [all_inputs] [get_ports {clk scan_en}]]
set_input_delay {*}$outside -max $outside_budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $outside_budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# SCAN ENABLE
# scan_en is timed as data in this mode, from the top's north edge through
# its tree to every scan flop of the slice, so it holds no case value. Its
# budget comes from the flat timing of the release 1.0 layouts in this mode
# (the specification, The rebudget).
set scan_enable_budget 2775
set_input_delay {*}$outside -max $scan_enable_budget [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
