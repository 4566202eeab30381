name,figure,value
salamis_dlm,bench_burst_end_ns,313519
salamis_dlm,bench_burst_start_ns,4967
salamis_dlm,bench_idle_end_ns,13500
salamis_dlm,bench_idle_start_ns,5500
salamis_dlm,bench_output_msps,716.85
salamis_dlm,bench_symbol_overhead_cycles,20
salamis_dlm,cell_area_um2,6327.09
salamis_dlm,core_area_um2,39485.4
salamis_dlm,die_area_um2,41245.2
salamis_dlm,excepted_endpoints,180
salamis_dlm,exceptions,9
salamis_dlm,hold_slack_ns,0.012425
salamis_dlm,max_delays_ns,1
salamis_dlm,period_ns,1
salamis_dlm,power_mw,182.769
salamis_dlm,setup_slack_ns,0.029642
salamis_dlm,synth_cells,36230
salamis_dlm,timed_endpoints,42967
salamis_dlm,wire_length_um,290479
salamis_dlm-address,bench_burst_end_ns,313519
salamis_dlm-address,bench_burst_start_ns,4967
salamis_dlm-address,bench_idle_end_ns,13500
salamis_dlm-address,bench_idle_start_ns,5500
salamis_dlm-address,bench_output_msps,716.85
salamis_dlm-address,bench_symbol_overhead_cycles,20
salamis_dlm-address,cell_area_um2,6379.33
salamis_dlm-address,core_area_um2,39485.4
salamis_dlm-address,die_area_um2,41245.2
salamis_dlm-address,excepted_endpoints,180
salamis_dlm-address,exceptions,9
salamis_dlm-address,hold_slack_ns,0.010274
salamis_dlm-address,max_delays_ns,1
salamis_dlm-address,period_ns,1
salamis_dlm-address,power_mw,182.794
salamis_dlm-address,setup_slack_ns,0.029454
salamis_dlm-address,synth_cells,36355
salamis_dlm-address,timed_endpoints,43022
salamis_dlm-address,wire_length_um,292982
salamis_dlm-conjugate,bench_burst_end_ns,313519
salamis_dlm-conjugate,bench_burst_start_ns,4967
salamis_dlm-conjugate,bench_idle_end_ns,13500
salamis_dlm-conjugate,bench_idle_start_ns,5500
salamis_dlm-conjugate,bench_output_msps,716.85
salamis_dlm-conjugate,bench_symbol_overhead_cycles,20
salamis_dlm-conjugate,cell_area_um2,6338.04
salamis_dlm-conjugate,core_area_um2,39485.4
salamis_dlm-conjugate,die_area_um2,41245.2
salamis_dlm-conjugate,excepted_endpoints,180
salamis_dlm-conjugate,exceptions,9
salamis_dlm-conjugate,hold_slack_ns,0.012425
salamis_dlm-conjugate,max_delays_ns,1
salamis_dlm-conjugate,period_ns,1
salamis_dlm-conjugate,power_mw,182.791
salamis_dlm-conjugate,setup_slack_ns,0.029476
salamis_dlm-conjugate,synth_cells,36347
salamis_dlm-conjugate,timed_endpoints,42989
salamis_dlm-conjugate,wire_length_um,292362
salamis_dlm-spares,bench_burst_end_ns,313519
salamis_dlm-spares,bench_burst_start_ns,4967
salamis_dlm-spares,bench_idle_end_ns,13500
salamis_dlm-spares,bench_idle_start_ns,5500
salamis_dlm-spares,bench_output_msps,716.85
salamis_dlm-spares,bench_symbol_overhead_cycles,20
salamis_dlm-spares,cell_area_um2,6379.33
salamis_dlm-spares,core_area_um2,39485.4
salamis_dlm-spares,die_area_um2,41245.2
salamis_dlm-spares,excepted_endpoints,180
salamis_dlm-spares,exceptions,9
salamis_dlm-spares,hold_slack_ns,0.010274
salamis_dlm-spares,max_delays_ns,1
salamis_dlm-spares,period_ns,1
salamis_dlm-spares,power_mw,182.793
salamis_dlm-spares,setup_slack_ns,0.029454
salamis_dlm-spares,synth_cells,36347
salamis_dlm-spares,timed_endpoints,43022
salamis_dlm-spares,wire_length_um,292724
salamis_dlm_fast,bench_burst_end_ns,313073
salamis_dlm_fast,bench_burst_start_ns,4521
salamis_dlm_fast,bench_idle_end_ns,13946
salamis_dlm_fast,bench_idle_start_ns,5937
salamis_dlm_fast,bench_output_msps,716.85
salamis_dlm_fast,bench_symbol_overhead_cycles,22
salamis_dlm_fast,cell_area_um2,6390.52
salamis_dlm_fast,core_area_um2,39485.4
salamis_dlm_fast,die_area_um2,41245.2
salamis_dlm_fast,excepted_endpoints,180
salamis_dlm_fast,exceptions,9
salamis_dlm_fast,hold_slack_ns,0.009218
salamis_dlm_fast,max_delays_ns,0.909
salamis_dlm_fast,period_ns,0.909
salamis_dlm_fast,power_mw,200.501
salamis_dlm_fast,setup_slack_ns,0.023371
salamis_dlm_fast,synth_cells,36728
salamis_dlm_fast,timed_endpoints,43022
salamis_dlm_fast,wire_length_um,300398
salamis_dlm_fast_lp,bench_burst_end_ns,313073
salamis_dlm_fast_lp,bench_burst_start_ns,4521
salamis_dlm_fast_lp,bench_idle_end_ns,13946
salamis_dlm_fast_lp,bench_idle_start_ns,5937
salamis_dlm_fast_lp,bench_output_msps,716.85
salamis_dlm_fast_lp,bench_symbol_overhead_cycles,22
salamis_dlm_fast_lp,cell_area_um2,6279.47
salamis_dlm_fast_lp,core_area_um2,39485.4
salamis_dlm_fast_lp,die_area_um2,41245.2
salamis_dlm_fast_lp,excepted_endpoints,180
salamis_dlm_fast_lp,exceptions,9
salamis_dlm_fast_lp,hold_slack_ns,0.005592
salamis_dlm_fast_lp,max_delays_ns,0.909
salamis_dlm_fast_lp,period_ns,0.909
salamis_dlm_fast_lp,power_mw,136.438
salamis_dlm_fast_lp,setup_slack_ns,0.026903
salamis_dlm_fast_lp,synth_cells,35388
salamis_dlm_fast_lp,timed_endpoints,43204
salamis_dlm_fast_lp,wire_length_um,291343
salamis_dlm_tall,bench_burst_end_ns,313073
salamis_dlm_tall,bench_burst_start_ns,4521
salamis_dlm_tall,bench_idle_end_ns,13946
salamis_dlm_tall,bench_idle_start_ns,5937
salamis_dlm_tall,bench_output_msps,716.85
salamis_dlm_tall,bench_symbol_overhead_cycles,22
salamis_dlm_tall,cell_area_um2,6367.8
salamis_dlm_tall,core_area_um2,39488.9
salamis_dlm_tall,die_area_um2,41249.3
salamis_dlm_tall,excepted_endpoints,180
salamis_dlm_tall,exceptions,9
salamis_dlm_tall,hold_slack_ns,0.008929
salamis_dlm_tall,max_delays_ns,0.909
salamis_dlm_tall,period_ns,0.909
salamis_dlm_tall,power_mw,136.373
salamis_dlm_tall,setup_slack_ns,0.019914
salamis_dlm_tall,synth_cells,35362
salamis_dlm_tall,timed_endpoints,43196
salamis_dlm_tall,wire_length_um,295517
salamis_dlm_tall-grid,bench_burst_end_ns,313073
salamis_dlm_tall-grid,bench_burst_start_ns,4521
salamis_dlm_tall-grid,bench_idle_end_ns,13946
salamis_dlm_tall-grid,bench_idle_start_ns,5937
salamis_dlm_tall-grid,bench_output_msps,716.85
salamis_dlm_tall-grid,bench_symbol_overhead_cycles,22
salamis_dlm_tall-grid,cell_area_um2,6367.8
salamis_dlm_tall-grid,core_area_um2,39488.9
salamis_dlm_tall-grid,die_area_um2,41249.3
salamis_dlm_tall-grid,excepted_endpoints,180
salamis_dlm_tall-grid,exceptions,9
salamis_dlm_tall-grid,hold_slack_ns,0.008929
salamis_dlm_tall-grid,max_delays_ns,0.909
salamis_dlm_tall-grid,period_ns,0.909
salamis_dlm_tall-grid,power_mw,136.373
salamis_dlm_tall-grid,setup_slack_ns,0.019914
salamis_dlm_tall-grid,synth_cells,35362
salamis_dlm_tall-grid,timed_endpoints,43196
salamis_dlm_tall-grid,wire_length_um,295517
