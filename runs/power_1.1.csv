figure,msc_slice,msc_top
clock_power_mw,3.64,5.66
sequential_power_mw,9.35,13.39
combinational_power_mw,5.95,9.61
macro_power_mw,78.19,388.52
power_mw,97.13,417.18
leakage_power_mw,2.08,0.02
