set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

# LIBRARIES
# The slow corner's LVT and RVT cells, then the macros, since the first file sets the units.
read_liberty {*}$::env(SYNTH_LIBERTY)

# DFFHQx4 and the other flops without a scan twin are barred so that every
# register can be swapped for SDFH after the floorplan. Scan flops are left
# to the flow. The RTL instantiates ICGx2_ASAP7_75t_L for its own gates, so
# that cell alone is freed, and no gates are inferred.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQN* DHL* DLL*}
unset_dont_use ICGx2_ASAP7_75t_L
set_clock_gating -off

set_thread_count $::env(SYNTH_THREADS)

# DESIGN
set blackboxes {}
foreach module $::env(SYNTH_BLACKBOX) {
  lappend blackboxes -blackbox $module
}
read_rtl -top $top {*}$blackboxes {*}$::env(SYNTH_FILES)

# REGISTERS
# Registers keep their names and polarity and are never joined, so that the
# sign-off check of the RTL against the netlist can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n

# With SYNTH_RESET_GATES empty the reset enters each register through its own
# last gate, which the top needs because rst_n crosses the whole spine from
# its pin. The slice's inner logic runs on a registered copy of the reset and
# takes gates only where a four-state simulation would keep an unknown value.
set_reset_gates {*}$::env(SYNTH_RESET_GATES)

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Port budgets count from the mean clock arrival at the registers, so the
# clock tree must not be added at the ports. A zero latency makes them count
# from the register edge, as they do at sign-off.
set_clock_latency 0 [all_clocks]

# BUILD
# At the default effort the slice missed the clock by 3 ps by the estimate;
# the high effort met it for 0.7% more cells and 30 s.
synthesize -effort high -stages $out/stages

# REPORTS
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 20 -format end > $out/endpoints.rpt
report_checks -path_count 5 > $out/paths.rpt
report_check_types > $out/electrical.rpt
write_register_record $out/registers.tsv

# NETLIST
write_netlist $out/$top.v
