name,figure,value
ppe_slice,bench_ingest_beats_per_kcycle,1000
ppe_slice,bench_row_interleave_beats_per_kcycle,677
ppe_slice,cell_area_um2,5242.9
ppe_slice,core_area_um2,32223.1
ppe_slice,die_area_um2,33027.2
ppe_slice,excepted_endpoints,0
ppe_slice,exceptions,2
ppe_slice,hold_slack_ns,0.006396
ppe_slice,period_ns,1
ppe_slice,power_mw,66.6919
ppe_slice,setup_slack_ns,0.079678
ppe_slice,synth_cells,24047
ppe_slice,timed_endpoints,36850
ppe_slice,wire_length_um,466540
ppe_top-base,bench_ingest_beats_per_kcycle,1000
ppe_top-base,bench_row_interleave_beats_per_kcycle,677
ppe_top-base,cell_area_um2,1972.81
ppe_top-base,core_area_um2,181243
ppe_top-base,die_area_um2,183505
ppe_top-base,excepted_endpoints,8
ppe_top-base,exceptions,6
ppe_top-base,hold_slack_ns,0.011162
ppe_top-base,max_delays_ns,6
ppe_top-base,period_ns,1
ppe_top-base,power_mw,303.252
ppe_top-base,setup_slack_ns,0.020236
ppe_top-base,synth_cells,8140
ppe_top-base,timed_endpoints,13802
ppe_top-base,wire_length_um,458003
ppe_top-narrowed,bench_ingest_beats_per_kcycle,1000
ppe_top-narrowed,bench_row_interleave_beats_per_kcycle,677
ppe_top-narrowed,cell_area_um2,1943.35
ppe_top-narrowed,core_area_um2,176054
ppe_top-narrowed,die_area_um2,178262
ppe_top-narrowed,excepted_endpoints,8
ppe_top-narrowed,exceptions,6
ppe_top-narrowed,hold_slack_ns,0.011171
ppe_top-narrowed,max_delays_ns,6
ppe_top-narrowed,period_ns,1
ppe_top-narrowed,power_mw,303.058
ppe_top-narrowed,setup_slack_ns,0.012904
ppe_top-narrowed,synth_cells,8140
ppe_top-narrowed,timed_endpoints,13802
ppe_top-narrowed,wire_length_um,450070
ppe_tracker,bench_ingest_beats_per_kcycle,1000
ppe_tracker,bench_row_interleave_beats_per_kcycle,677
ppe_tracker,cell_area_um2,3988.69
ppe_tracker,core_area_um2,12471.8
ppe_tracker,die_area_um2,13090.5
ppe_tracker,excepted_endpoints,1020
ppe_tracker,exceptions,8
ppe_tracker,hold_slack_ns,0.012416
ppe_tracker,max_delays_ns,6
ppe_tracker,period_ns,1
ppe_tracker,power_mw,28.683
ppe_tracker,setup_slack_ns,0.009847
ppe_tracker,synth_cells,20302
ppe_tracker,timed_endpoints,24356
ppe_tracker,wire_length_um,230022
