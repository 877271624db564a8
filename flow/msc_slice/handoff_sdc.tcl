source [file join [file dirname [info script]] setup.tcl]

# RESOLVED CONSTRAINTS
# The constraints are read again once the routed parasitics are in, so that
# the port budgets count from the reference register that sign-off picks.
read_spef $::env(FLOW_DIR)/final.spef
read_sdc $sdc
write_sdc -no_timestamp $::env(HANDOFF_SDC)
