name,figure,value
llc_bank,bench_hit_gbps,25.6
llc_bank,bench_hit_latency_cycles,9
llc_bank,bench_hit_window_end_ns,3871
llc_bank,bench_hit_window_start_ns,3231
llc_bank,cell_area_um2,1885.97
llc_bank,core_area_um2,17915.9
llc_bank,die_area_um2,17915.9
llc_bank,excepted_endpoints,0
llc_bank,exceptions,4
llc_bank,hold_slack_ns,0.009085
llc_bank,period_ns,1.25
llc_bank,power_mw,29.9018
llc_bank,setup_slack_ns,0.011878
llc_bank,synth_cells,9541
llc_bank,timed_endpoints,10606
llc_bank,wire_length_um,298911
llc_slice,bench_hit_gbps,25.6
llc_slice,bench_hit_latency_cycles,9
llc_slice,bench_hit_window_end_ns,3871
llc_slice,bench_hit_window_start_ns,3231
llc_slice,cell_area_um2,5896.87
llc_slice,core_area_um2,122276
llc_slice,die_area_um2,122276
llc_slice,excepted_endpoints,176
llc_slice,exceptions,10
llc_slice,hold_slack_ns,0.015526
llc_slice,max_delays_ns,1.25
llc_slice,multicycles,15
llc_slice,period_ns,1.25
llc_slice,power_mw,150.347
llc_slice,setup_slack_ns,0.091412
llc_slice,synth_cells,20586
llc_slice,timed_endpoints,44057
llc_slice,wire_length_um,570558
llc_slice_eco,bench_hit_gbps,25.6
llc_slice_eco,bench_hit_latency_cycles,9
llc_slice_eco,bench_hit_window_end_ns,3871
llc_slice_eco,bench_hit_window_start_ns,3231
llc_slice_eco,cell_area_um2,5911.3
llc_slice_eco,core_area_um2,122276
llc_slice_eco,die_area_um2,122276
llc_slice_eco,eco_cells_changed,127
llc_slice_eco,excepted_endpoints,176
llc_slice_eco,exceptions,10
llc_slice_eco,hold_slack_ns,0.014061
llc_slice_eco,max_delays_ns,1.25
llc_slice_eco,multicycles,15
llc_slice_eco,period_ns,1.25
llc_slice_eco,power_mw,150.397
llc_slice_eco,setup_slack_ns,0.074052
llc_slice_eco,synth_cells,20672
llc_slice_eco,timed_endpoints,44105
llc_slice_eco,wire_length_um,574546
llc_slice_metal,bench_hit_gbps,25.6
llc_slice_metal,bench_hit_latency_cycles,9
llc_slice_metal,bench_hit_window_end_ns,3871
llc_slice_metal,bench_hit_window_start_ns,3231
llc_slice_metal,cell_area_um2,5911.3
llc_slice_metal,core_area_um2,122276
llc_slice_metal,die_area_um2,122276
llc_slice_metal,excepted_endpoints,176
llc_slice_metal,exceptions,10
llc_slice_metal,hold_slack_ns,0.014043
llc_slice_metal,max_delays_ns,1.25
llc_slice_metal,multicycles,15
llc_slice_metal,period_ns,1.25
llc_slice_metal,power_mw,150.398
llc_slice_metal,setup_slack_ns,0.052327
llc_slice_metal,synth_cells,20630
llc_slice_metal,timed_endpoints,44105
llc_slice_metal,wire_length_um,575902
llc_tag,bench_hit_gbps,25.6
llc_tag,bench_hit_latency_cycles,9
llc_tag,bench_hit_window_end_ns,3871
llc_tag,bench_hit_window_start_ns,3231
llc_tag,cell_area_um2,5522.25
llc_tag,core_area_um2,15049.4
llc_tag,die_area_um2,15049.4
llc_tag,excepted_endpoints,0
llc_tag,exceptions,4
llc_tag,hold_slack_ns,0.009956
llc_tag,period_ns,1.25
llc_tag,power_mw,23.8115
llc_tag,setup_slack_ns,0.071952
llc_tag,synth_cells,29098
llc_tag,timed_endpoints,32902
llc_tag,wire_length_um,253427
llc_tag_eco,bench_hit_gbps,25.6
llc_tag_eco,bench_hit_latency_cycles,9
llc_tag_eco,bench_hit_window_end_ns,3871
llc_tag_eco,bench_hit_window_start_ns,3231
llc_tag_eco,cell_area_um2,5527.19
llc_tag_eco,core_area_um2,15049.4
llc_tag_eco,die_area_um2,15049.4
llc_tag_eco,eco_cells_changed,69
llc_tag_eco,excepted_endpoints,0
llc_tag_eco,exceptions,4
llc_tag_eco,hold_slack_ns,0.009954
llc_tag_eco,period_ns,1.25
llc_tag_eco,power_mw,23.8257
llc_tag_eco,setup_slack_ns,0.071424
llc_tag_eco,synth_cells,29136
llc_tag_eco,timed_endpoints,32902
llc_tag_eco,wire_length_um,254340
