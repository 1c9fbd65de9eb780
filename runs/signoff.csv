name,figure,value
ppe_slice,bench_ingest_beats_per_kcycle,1000
ppe_slice,bench_row_interleave_beats_per_kcycle,676
ppe_slice,cell_area_um2,5184.04
ppe_slice,core_area_um2,32223.1
ppe_slice,die_area_um2,33027.2
ppe_slice,excepted_endpoints,0
ppe_slice,exceptions,2
ppe_slice,hold_slack_ns,0.006264
ppe_slice,period_ns,1
ppe_slice,power_mw,66.1681
ppe_slice,setup_slack_ns,0.029736
ppe_slice,synth_cells,24047
ppe_slice,timed_endpoints,36880
ppe_slice,wire_length_um,473498
ppe_top-base,bench_ingest_beats_per_kcycle,1000
ppe_top-base,bench_row_interleave_beats_per_kcycle,676
ppe_top-base,cell_area_um2,1965.02
ppe_top-base,core_area_um2,181243
ppe_top-base,die_area_um2,183505
ppe_top-base,excepted_endpoints,8
ppe_top-base,exceptions,6
ppe_top-base,hold_slack_ns,0.000925
ppe_top-base,max_delays_ns,6
ppe_top-base,period_ns,1
ppe_top-base,power_mw,301.745
ppe_top-base,setup_slack_ns,0.023916
ppe_top-base,synth_cells,8106
ppe_top-base,timed_endpoints,13728
ppe_top-base,wire_length_um,460103
ppe_top-narrowed,bench_ingest_beats_per_kcycle,1000
ppe_top-narrowed,bench_row_interleave_beats_per_kcycle,676
ppe_top-narrowed,cell_area_um2,1909.25
ppe_top-narrowed,core_area_um2,176054
ppe_top-narrowed,die_area_um2,178262
ppe_top-narrowed,excepted_endpoints,8
ppe_top-narrowed,exceptions,6
ppe_top-narrowed,hold_slack_ns,0.006224
ppe_top-narrowed,max_delays_ns,6
ppe_top-narrowed,period_ns,1
ppe_top-narrowed,power_mw,301.182
ppe_top-narrowed,setup_slack_ns,0.019129
ppe_top-narrowed,synth_cells,8106
ppe_top-narrowed,timed_endpoints,13728
ppe_top-narrowed,wire_length_um,438745
ppe_tracker,bench_ingest_beats_per_kcycle,1000
ppe_tracker,bench_row_interleave_beats_per_kcycle,676
ppe_tracker,cell_area_um2,3908.68
ppe_tracker,core_area_um2,12471.8
ppe_tracker,die_area_um2,13090.5
ppe_tracker,excepted_endpoints,948
ppe_tracker,exceptions,8
ppe_tracker,hold_slack_ns,0.012607
ppe_tracker,max_delays_ns,6
ppe_tracker,period_ns,1
ppe_tracker,power_mw,29.2175
ppe_tracker,setup_slack_ns,0.029002
ppe_tracker,synth_cells,19481
ppe_tracker,timed_endpoints,23772
ppe_tracker,wire_length_um,257631
