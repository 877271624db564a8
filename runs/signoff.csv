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
msc_slice,cell_area_um2,4994.01
msc_slice,core_area_um2,36044.9
msc_slice,die_area_um2,36464.7
msc_slice,excepted_endpoints,0
msc_slice,exceptions,1
msc_slice,hold_slack_ns,0.002811
msc_slice,period_ns,0.909
msc_slice,power_mw,48.1915
msc_slice,setup_slack_ns,0.003096
msc_slice,synth_cells,19561
msc_slice,timed_endpoints,40548
msc_slice,wire_length_um,659647
msc_slice_1200,bench_fill_wait_max_cycles,3
msc_slice_1200,bench_hit_latency_cycles,6
msc_slice_1200,bench_miss_entries_in_flight,4
msc_slice_1200,bench_read_hits_per_kcycle,1000
msc_slice_1200,bench_seq_read_sectors_per_kcycle_128B,171
msc_slice_1200,bench_seq_read_sectors_per_kcycle_256B,329
msc_slice_1200,bench_seq_read_sectors_per_kcycle_32B,75
msc_slice_1200,bench_seq_read_sectors_per_kcycle_64B,137
msc_slice_1200,bench_seq_write_sectors_per_kcycle_128B,296
msc_slice_1200,bench_seq_write_sectors_per_kcycle_256B,393
msc_slice_1200,bench_seq_write_sectors_per_kcycle_32B,284
msc_slice_1200,bench_seq_write_sectors_per_kcycle_64B,154
msc_slice_1200,bench_stream_latency_cycles,2
msc_slice_1200,cell_area_um2,4840.01
msc_slice_1200,core_area_um2,36044.9
msc_slice_1200,die_area_um2,36464.7
msc_slice_1200,excepted_endpoints,0
msc_slice_1200,exceptions,1
msc_slice_1200,hold_slack_ns,0.003477
msc_slice_1200,period_ns,0.833
msc_slice_1200,power_mw,48.9912
msc_slice_1200,setup_slack_ns,0.008867
msc_slice_1200,synth_cells,19648
msc_slice_1200,timed_endpoints,39807
msc_slice_1200,wire_length_um,674186
msc_slice_eco1,bench_fill_wait_max_cycles,3
msc_slice_eco1,bench_hit_latency_cycles,6
msc_slice_eco1,bench_miss_entries_in_flight,4
msc_slice_eco1,bench_read_hits_per_kcycle,1000
msc_slice_eco1,bench_seq_read_sectors_per_kcycle_128B,171
msc_slice_eco1,bench_seq_read_sectors_per_kcycle_256B,329
msc_slice_eco1,bench_seq_read_sectors_per_kcycle_32B,75
msc_slice_eco1,bench_seq_read_sectors_per_kcycle_64B,137
msc_slice_eco1,bench_seq_write_sectors_per_kcycle_128B,296
msc_slice_eco1,bench_seq_write_sectors_per_kcycle_256B,393
msc_slice_eco1,bench_seq_write_sectors_per_kcycle_32B,284
msc_slice_eco1,bench_seq_write_sectors_per_kcycle_64B,154
msc_slice_eco1,bench_stream_latency_cycles,2
msc_slice_eco1,cell_area_um2,4994.01
msc_slice_eco1,core_area_um2,36044.9
msc_slice_eco1,die_area_um2,36464.7
msc_slice_eco1,excepted_endpoints,0
msc_slice_eco1,exceptions,1
msc_slice_eco1,hold_slack_ns,0.003741
msc_slice_eco1,period_ns,0.909
msc_slice_eco1,power_mw,48.1935
msc_slice_eco1,setup_slack_ns,0.003875
msc_slice_eco1,synth_cells,19018
msc_slice_eco1,timed_endpoints,40548
msc_slice_eco1,wire_length_um,660252
msc_slice_x4,bench_fill_wait_max_cycles,3
msc_slice_x4,bench_hit_latency_cycles,6
msc_slice_x4,bench_miss_entries_in_flight,4
msc_slice_x4,bench_read_hits_per_kcycle,1000
msc_slice_x4,bench_seq_read_sectors_per_kcycle_128B,171
msc_slice_x4,bench_seq_read_sectors_per_kcycle_256B,329
msc_slice_x4,bench_seq_read_sectors_per_kcycle_32B,75
msc_slice_x4,bench_seq_read_sectors_per_kcycle_64B,137
msc_slice_x4,bench_seq_write_sectors_per_kcycle_128B,296
msc_slice_x4,bench_seq_write_sectors_per_kcycle_256B,393
msc_slice_x4,bench_seq_write_sectors_per_kcycle_32B,284
msc_slice_x4,bench_seq_write_sectors_per_kcycle_64B,154
msc_slice_x4,bench_stream_latency_cycles,2
msc_slice_x4,cell_area_um2,5178.87
msc_slice_x4,core_area_um2,61050.9
msc_slice_x4,die_area_um2,61596.9
msc_slice_x4,excepted_endpoints,0
msc_slice_x4,exceptions,1
msc_slice_x4,hold_slack_ns,0.004316
msc_slice_x4,period_ns,0.909
msc_slice_x4,power_mw,64.9115
msc_slice_x4,setup_slack_ns,0.004783
msc_slice_x4,synth_cells,19819
msc_slice_x4,timed_endpoints,40327
msc_slice_x4,wire_length_um,853591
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
msc_top,cell_area_um2,6599.83
msc_top,core_area_um2,220801
msc_top,die_area_um2,222838
msc_top,excepted_endpoints,0
msc_top,exceptions,1
msc_top,hold_slack_ns,0.005329
msc_top,period_ns,0.909
msc_top,power_mw,209.462
msc_top,setup_slack_ns,0.0331
msc_top,synth_cells,23171
msc_top,timed_endpoints,58862
msc_top,wire_length_um,1.22865e+06
msc_top_1200,bench_fill_wait_max_cycles,3
msc_top_1200,bench_hit_latency_cycles,6
msc_top_1200,bench_miss_entries_in_flight,4
msc_top_1200,bench_read_hits_per_kcycle,1000
msc_top_1200,bench_seq_read_sectors_per_kcycle_128B,171
msc_top_1200,bench_seq_read_sectors_per_kcycle_256B,329
msc_top_1200,bench_seq_read_sectors_per_kcycle_32B,75
msc_top_1200,bench_seq_read_sectors_per_kcycle_64B,137
msc_top_1200,bench_seq_write_sectors_per_kcycle_128B,296
msc_top_1200,bench_seq_write_sectors_per_kcycle_256B,393
msc_top_1200,bench_seq_write_sectors_per_kcycle_32B,284
msc_top_1200,bench_seq_write_sectors_per_kcycle_64B,154
msc_top_1200,bench_stream_latency_cycles,2
msc_top_1200,cell_area_um2,6326.22
msc_top_1200,core_area_um2,220801
msc_top_1200,die_area_um2,222838
msc_top_1200,excepted_endpoints,0
msc_top_1200,exceptions,1
msc_top_1200,hold_slack_ns,0.007017
msc_top_1200,period_ns,0.833
msc_top_1200,power_mw,213.539
msc_top_1200,setup_slack_ns,0.016742
msc_top_1200,synth_cells,23168
msc_top_1200,timed_endpoints,58862
msc_top_1200,wire_length_um,1.23542e+06
msc_top_eco1,bench_fill_wait_max_cycles,3
msc_top_eco1,bench_hit_latency_cycles,6
msc_top_eco1,bench_miss_entries_in_flight,4
msc_top_eco1,bench_read_hits_per_kcycle,1000
msc_top_eco1,bench_seq_read_sectors_per_kcycle_128B,171
msc_top_eco1,bench_seq_read_sectors_per_kcycle_256B,329
msc_top_eco1,bench_seq_read_sectors_per_kcycle_32B,75
msc_top_eco1,bench_seq_read_sectors_per_kcycle_64B,137
msc_top_eco1,bench_seq_write_sectors_per_kcycle_128B,296
msc_top_eco1,bench_seq_write_sectors_per_kcycle_256B,393
msc_top_eco1,bench_seq_write_sectors_per_kcycle_32B,284
msc_top_eco1,bench_seq_write_sectors_per_kcycle_64B,154
msc_top_eco1,bench_stream_latency_cycles,2
msc_top_eco1,cell_area_um2,6599.83
msc_top_eco1,core_area_um2,220801
msc_top_eco1,die_area_um2,222838
msc_top_eco1,excepted_endpoints,0
msc_top_eco1,exceptions,1
msc_top_eco1,hold_slack_ns,0.005329
msc_top_eco1,period_ns,0.909
msc_top_eco1,power_mw,209.47
msc_top_eco1,setup_slack_ns,0.033172
msc_top_eco1,synth_cells,23171
msc_top_eco1,timed_endpoints,58862
msc_top_eco1,wire_length_um,1.22865e+06
msc_top_x4,bench_fill_wait_max_cycles,3
msc_top_x4,bench_hit_latency_cycles,6
msc_top_x4,bench_miss_entries_in_flight,4
msc_top_x4,bench_read_hits_per_kcycle,1000
msc_top_x4,bench_seq_read_sectors_per_kcycle_128B,171
msc_top_x4,bench_seq_read_sectors_per_kcycle_256B,329
msc_top_x4,bench_seq_read_sectors_per_kcycle_32B,75
msc_top_x4,bench_seq_read_sectors_per_kcycle_64B,137
msc_top_x4,bench_seq_write_sectors_per_kcycle_128B,296
msc_top_x4,bench_seq_write_sectors_per_kcycle_256B,393
msc_top_x4,bench_seq_write_sectors_per_kcycle_32B,284
msc_top_x4,bench_seq_write_sectors_per_kcycle_64B,154
msc_top_x4,bench_stream_latency_cycles,2
msc_top_x4,cell_area_um2,6793.74
msc_top_x4,core_area_um2,342758
msc_top_x4,die_area_um2,345300
msc_top_x4,excepted_endpoints,0
msc_top_x4,exceptions,1
msc_top_x4,hold_slack_ns,0.005258
msc_top_x4,period_ns,0.909
msc_top_x4,power_mw,278.951
msc_top_x4,setup_slack_ns,0.009562
msc_top_x4,synth_cells,23171
msc_top_x4,timed_endpoints,58862
msc_top_x4,wire_length_um,1.48904e+06
