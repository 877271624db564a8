name,figure,value
msc_slice,bench_fill_wait_max_cycles,3
msc_slice,bench_hit_latency_cycles,6
msc_slice,bench_miss_entries_in_flight,4
msc_slice,bench_read_hits_per_kcycle,1000
msc_slice,bench_seq_read_sectors_per_kcycle_128B,171
msc_slice,bench_seq_read_sectors_per_kcycle_256B,329
msc_slice,bench_seq_read_sectors_per_kcycle_32B,75
msc_slice,bench_seq_read_sectors_per_kcycle_64B,137
msc_slice,bench_seq_write_sectors_per_kcycle_128B,296
msc_slice,bench_seq_write_sectors_per_kcycle_256B,393
msc_slice,bench_seq_write_sectors_per_kcycle_32B,284
msc_slice,bench_seq_write_sectors_per_kcycle_64B,154
msc_slice,bench_stream_latency_cycles,2
msc_slice,cell_area_um2,4877.05
msc_slice,core_area_um2,36044.9
msc_slice,die_area_um2,36464.7
msc_slice,excepted_endpoints,0
msc_slice,exceptions,1
msc_slice,hold_slack_ns,0.005232
msc_slice,period_ns,0.909
msc_slice,power_mw,47.9852
msc_slice,setup_slack_ns,0.013902
msc_slice,synth_cells,19561
msc_slice,timed_endpoints,40458
msc_slice,wire_length_um,657344
msc_top,bench_fill_wait_max_cycles,3
msc_top,bench_hit_latency_cycles,6
msc_top,bench_miss_entries_in_flight,4
msc_top,bench_read_hits_per_kcycle,1000
msc_top,bench_seq_read_sectors_per_kcycle_128B,171
msc_top,bench_seq_read_sectors_per_kcycle_256B,329
msc_top,bench_seq_read_sectors_per_kcycle_32B,75
msc_top,bench_seq_read_sectors_per_kcycle_64B,137
msc_top,bench_seq_write_sectors_per_kcycle_128B,296
msc_top,bench_seq_write_sectors_per_kcycle_256B,393
msc_top,bench_seq_write_sectors_per_kcycle_32B,284
msc_top,bench_seq_write_sectors_per_kcycle_64B,154
msc_top,bench_stream_latency_cycles,2
msc_top,cell_area_um2,6610.46
msc_top,core_area_um2,220801
msc_top,die_area_um2,222838
msc_top,excepted_endpoints,0
msc_top,exceptions,1
msc_top,hold_slack_ns,0.004533
msc_top,period_ns,0.909
msc_top,power_mw,208.954
msc_top,setup_slack_ns,0.032899
msc_top,synth_cells,23171
msc_top,timed_endpoints,58862
msc_top,wire_length_um,1.23135e+06
