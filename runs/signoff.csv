name,figure,value
llc_bank,bench_hit_gbps,25.6
llc_bank,bench_hit_latency_cycles,9
llc_bank,bench_hit_window_end_ns,3871
llc_bank,bench_hit_window_start_ns,3231
llc_bank,cell_area_um2,1857.89
llc_bank,core_area_um2,17915.9
llc_bank,die_area_um2,17915.9
llc_bank,excepted_endpoints,0
llc_bank,exceptions,4
llc_bank,hold_slack_ns,0.009231
llc_bank,period_ns,1.25
llc_bank,power_mw,29.893
llc_bank,setup_slack_ns,0.009531
llc_bank,synth_cells,9541
llc_bank,timed_endpoints,10582
llc_bank,wire_length_um,298206
llc_slice,bench_hit_gbps,25.6
llc_slice,bench_hit_latency_cycles,9
llc_slice,bench_hit_window_end_ns,3871
llc_slice,bench_hit_window_start_ns,3231
llc_slice,cell_area_um2,5444.96
llc_slice,core_area_um2,122276
llc_slice,die_area_um2,122276
llc_slice,excepted_endpoints,176
llc_slice,exceptions,10
llc_slice,hold_slack_ns,0.005913
llc_slice,max_delays_ns,1.25
llc_slice,multicycles,15
llc_slice,period_ns,1.25
llc_slice,power_mw,149.764
llc_slice,setup_slack_ns,0.128157
llc_slice,synth_cells,20552
llc_slice,timed_endpoints,43933
llc_slice,wire_length_um,558893
llc_slice_eco,bench_hit_gbps,25.6
llc_slice_eco,bench_hit_latency_cycles,9
llc_slice_eco,bench_hit_window_end_ns,3871
llc_slice_eco,bench_hit_window_start_ns,3231
llc_slice_eco,cell_area_um2,5457.7
llc_slice_eco,core_area_um2,122276
llc_slice_eco,die_area_um2,122276
llc_slice_eco,eco_cells_changed,122
llc_slice_eco,excepted_endpoints,176
llc_slice_eco,exceptions,10
llc_slice_eco,hold_slack_ns,0.005257
llc_slice_eco,max_delays_ns,1.25
llc_slice_eco,multicycles,15
llc_slice_eco,period_ns,1.25
llc_slice_eco,power_mw,149.807
llc_slice_eco,setup_slack_ns,0.083525
llc_slice_eco,synth_cells,20640
llc_slice_eco,timed_endpoints,43981
llc_slice_eco,wire_length_um,561574
llc_tag,bench_hit_gbps,25.6
llc_tag,bench_hit_latency_cycles,9
llc_tag,bench_hit_window_end_ns,3871
llc_tag,bench_hit_window_start_ns,3231
llc_tag,cell_area_um2,5475.75
llc_tag,core_area_um2,15049.4
llc_tag,die_area_um2,15049.4
llc_tag,excepted_endpoints,0
llc_tag,exceptions,4
llc_tag,hold_slack_ns,0.010341
llc_tag,period_ns,1.25
llc_tag,power_mw,23.757
llc_tag,setup_slack_ns,0.070515
llc_tag,synth_cells,29098
llc_tag,timed_endpoints,32790
llc_tag,wire_length_um,250033
llc_tag_eco,bench_hit_gbps,25.6
llc_tag_eco,bench_hit_latency_cycles,9
llc_tag_eco,bench_hit_window_end_ns,3871
llc_tag_eco,bench_hit_window_start_ns,3231
llc_tag_eco,cell_area_um2,5480.81
llc_tag_eco,core_area_um2,15049.4
llc_tag_eco,die_area_um2,15049.4
llc_tag_eco,eco_cells_changed,68
llc_tag_eco,excepted_endpoints,0
llc_tag_eco,exceptions,4
llc_tag_eco,hold_slack_ns,0.010341
llc_tag_eco,period_ns,1.25
llc_tag_eco,power_mw,23.7703
llc_tag_eco,setup_slack_ns,0.06276
llc_tag_eco,synth_cells,29136
llc_tag_eco,timed_endpoints,32790
llc_tag_eco,wire_length_um,250871
