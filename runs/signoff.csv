name,figure,value
mqe_bank,bench_bank_latency_cycles,8
mqe_bank,bench_bank_series_per_kcycle,499
mqe_bank,bench_series_spacing_cycles,4
mqe_bank,bench_workload_end_ns,17532
mqe_bank,bench_workload_start_ns,428
mqe_bank,cell_area_um2,3588.23
mqe_bank,core_area_um2,29757.8
mqe_bank,die_area_um2,30528.1
mqe_bank,excepted_endpoints,140
mqe_bank,exceptions,10
mqe_bank,hold_slack_ns,0.006132
mqe_bank,max_delays_ns,11.111
mqe_bank,period_ns,1.111
mqe_bank,power_mw,47.7121
mqe_bank,setup_slack_ns,0.045588
mqe_bank,synth_cells,19745
mqe_bank,timed_endpoints,25774
mqe_bank,wire_length_um,345319
mqe_engine,bench_engine_series_per_kcycle,1939
mqe_engine,cell_area_um2,5105.48
mqe_engine,core_area_um2,318468
mqe_engine,die_area_um2,323879
mqe_engine,excepted_endpoints,1056
mqe_engine,exceptions,15
mqe_engine,hold_slack_ns,0.003054
mqe_engine,max_delays_ns,11.111
mqe_engine,period_ns,1.111
mqe_engine,power_mw,388.001
mqe_engine,setup_slack_ns,0.09104
mqe_engine,synth_cells,24235
mqe_engine,timed_endpoints,33426
mqe_engine,wire_length_um,931367
