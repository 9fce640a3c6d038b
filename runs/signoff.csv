name,figure,value
pqd_slice,bench_bist_cycles,2573
pqd_slice,bench_cycles,2369
pqd_slice,bench_latency_cycles,9
pqd_slice,bench_virus_from_ns,277
pqd_slice,bench_virus_to_ns,2055
pqd_slice,bench_weights_per_cycle,256
pqd_slice,cell_area_um2,3097.55
pqd_slice,core_area_um2,11634.8
pqd_slice,die_area_um2,11664
pqd_slice,excepted_endpoints,0
pqd_slice,exceptions,2
pqd_slice,hold_slack_ns,0.007755
pqd_slice,period_ns,0.888889
pqd_slice,power_mw,24.7257
pqd_slice,setup_slack_ns,0.022852
pqd_slice,synth_cells,23145
pqd_slice,timed_endpoints,14223
pqd_slice,wire_length_um,201711
pqd_slice-1200,bench_bist_cycles,2573
pqd_slice-1200,bench_cycles,2381
pqd_slice-1200,bench_latency_cycles,9
pqd_slice-1200,bench_virus_from_ns,270
pqd_slice-1200,bench_virus_to_ns,1936
pqd_slice-1200,bench_weights_per_cycle,256
pqd_slice-1200,cell_area_um2,3097.55
pqd_slice-1200,core_area_um2,11634.8
pqd_slice-1200,die_area_um2,11664
pqd_slice-1200,excepted_endpoints,0
pqd_slice-1200,exceptions,2
pqd_slice-1200,hold_slack_ns,0.007755
pqd_slice-1200,period_ns,0.833333
pqd_slice-1200,power_mw,26.043
pqd_slice-1200,setup_slack_ns,0.000629
pqd_slice-1200,synth_cells,23145
pqd_slice-1200,timed_endpoints,14223
pqd_slice-1200,wire_length_um,201711
pqd_slice_b,bench_bist_cycles,2573
pqd_slice_b,bench_cycles,2369
pqd_slice_b,bench_latency_cycles,9
pqd_slice_b,bench_virus_from_ns,277
pqd_slice_b,bench_virus_to_ns,2055
pqd_slice_b,bench_weights_per_cycle,256
pqd_slice_b,cell_area_um2,3097.55
pqd_slice_b,core_area_um2,11634.8
pqd_slice_b,die_area_um2,11664
pqd_slice_b,excepted_endpoints,0
pqd_slice_b,exceptions,2
pqd_slice_b,hold_slack_ns,0.007755
pqd_slice_b,period_ns,0.888889
pqd_slice_b,power_mw,24.7258
pqd_slice_b,setup_slack_ns,0.022991
pqd_slice_b,synth_cells,23143
pqd_slice_b,timed_endpoints,14223
pqd_slice_b,wire_length_um,201737
pqd_slice_b-1200,bench_bist_cycles,2573
pqd_slice_b-1200,bench_cycles,2381
pqd_slice_b-1200,bench_latency_cycles,9
pqd_slice_b-1200,bench_virus_from_ns,270
pqd_slice_b-1200,bench_virus_to_ns,1936
pqd_slice_b-1200,bench_weights_per_cycle,256
pqd_slice_b-1200,cell_area_um2,3097.55
pqd_slice_b-1200,core_area_um2,11634.8
pqd_slice_b-1200,die_area_um2,11664
pqd_slice_b-1200,excepted_endpoints,0
pqd_slice_b-1200,exceptions,2
pqd_slice_b-1200,hold_slack_ns,0.007755
pqd_slice_b-1200,period_ns,0.833333
pqd_slice_b-1200,power_mw,26.0432
pqd_slice_b-1200,setup_slack_ns,0.000769
pqd_slice_b-1200,synth_cells,23143
pqd_slice_b-1200,timed_endpoints,14223
pqd_slice_b-1200,wire_length_um,201737
pqd_top,bench_bist_cycles,2573
pqd_top,bench_cycles,2369
pqd_top,bench_latency_cycles,9
pqd_top,bench_virus_from_ns,277
pqd_top,bench_virus_to_ns,2055
pqd_top,bench_weights_per_cycle,256
pqd_top,cell_area_um2,3507.99
pqd_top,core_area_um2,127997
pqd_top,die_area_um2,130500
pqd_top,excepted_endpoints,595
pqd_top,exceptions,23
pqd_top,hold_slack_ns,0.010383
pqd_top,max_delays_ns,2.88889
pqd_top,period_ns,0.888889
pqd_top,power_mw,220.436
pqd_top,setup_slack_ns,0.067666
pqd_top,synth_cells,15133
pqd_top,timed_endpoints,35981
pqd_top,wire_length_um,187575
pqd_top-1200,bench_bist_cycles,2573
pqd_top-1200,bench_cycles,2381
pqd_top-1200,bench_latency_cycles,9
pqd_top-1200,bench_virus_from_ns,270
pqd_top-1200,bench_virus_to_ns,1936
pqd_top-1200,bench_weights_per_cycle,256
pqd_top-1200,cell_area_um2,3507.99
pqd_top-1200,core_area_um2,127997
pqd_top-1200,die_area_um2,130500
pqd_top-1200,excepted_endpoints,595
pqd_top-1200,exceptions,23
pqd_top-1200,hold_slack_ns,0.010383
pqd_top-1200,max_delays_ns,3.72222
pqd_top-1200,period_ns,0.833333
pqd_top-1200,power_mw,232.432
pqd_top-1200,setup_slack_ns,0.01211
pqd_top-1200,synth_cells,15133
pqd_top-1200,timed_endpoints,35981
pqd_top-1200,wire_length_um,187575
pqd_top_b,bench_bist_cycles,2573
pqd_top_b,bench_cycles,2369
pqd_top_b,bench_latency_cycles,9
pqd_top_b,bench_virus_from_ns,277
pqd_top_b,bench_virus_to_ns,2055
pqd_top_b,bench_weights_per_cycle,256
pqd_top_b,cell_area_um2,3507.99
pqd_top_b,core_area_um2,127997
pqd_top_b,die_area_um2,130500
pqd_top_b,excepted_endpoints,595
pqd_top_b,exceptions,23
pqd_top_b,hold_slack_ns,0.010383
pqd_top_b,max_delays_ns,2.88889
pqd_top_b,period_ns,0.888889
pqd_top_b,power_mw,220.437
pqd_top_b,setup_slack_ns,0.067666
pqd_top_b,synth_cells,15133
pqd_top_b,timed_endpoints,35981
pqd_top_b,wire_length_um,187606
pqd_top_b-1200,bench_bist_cycles,2573
pqd_top_b-1200,bench_cycles,2381
pqd_top_b-1200,bench_latency_cycles,9
pqd_top_b-1200,bench_virus_from_ns,270
pqd_top_b-1200,bench_virus_to_ns,1936
pqd_top_b-1200,bench_weights_per_cycle,256
pqd_top_b-1200,cell_area_um2,3507.99
pqd_top_b-1200,core_area_um2,127997
pqd_top_b-1200,die_area_um2,130500
pqd_top_b-1200,excepted_endpoints,595
pqd_top_b-1200,exceptions,23
pqd_top_b-1200,hold_slack_ns,0.010383
pqd_top_b-1200,max_delays_ns,3.72222
pqd_top_b-1200,period_ns,0.833333
pqd_top_b-1200,power_mw,232.433
pqd_top_b-1200,setup_slack_ns,0.01211
pqd_top_b-1200,synth_cells,15133
pqd_top_b-1200,timed_endpoints,35981
pqd_top_b-1200,wire_length_um,187606
