name,figure,value
falcon_sbc,bench_cycles,6886
falcon_sbc,bench_latency_cycles,16
falcon_sbc,bench_newslot_tests_per_cycle,14
falcon_sbc,bench_tests_per_cycle,16
falcon_sbc,bench_window_end_ns,4323.1
falcon_sbc,bench_window_start_ns,767.9
falcon_sbc,cell_area_um2,8203.1
falcon_sbc,core_area_um2,186624
falcon_sbc,die_area_um2,188495
falcon_sbc,excepted_endpoints,5576
falcon_sbc,exceptions,25
falcon_sbc,hold_slack_ns,-0.015756
falcon_sbc,max_delays_ns,10.8888
falcon_sbc,multicycles,5
falcon_sbc,period_ns,0.8888
falcon_sbc,power_mw,265.827
falcon_sbc,setup_slack_ns,-0.135778
falcon_sbc,synth_cells,28549
falcon_sbc,timed_endpoints,42762
falcon_sbc,wire_length_um,1.93098e+06
sbc_tile,bench_cycles,6886
sbc_tile,bench_latency_cycles,16
sbc_tile,bench_newslot_tests_per_cycle,14
sbc_tile,bench_tests_per_cycle,16
sbc_tile,bench_window_end_ns,4323.1
sbc_tile,bench_window_start_ns,767.9
sbc_tile,cell_area_um2,3821.97
sbc_tile,core_area_um2,6348.95
sbc_tile,die_area_um2,6699.34
sbc_tile,excepted_endpoints,0
sbc_tile,exceptions,2
sbc_tile,hold_slack_ns,0.005034
sbc_tile,period_ns,0.8888
sbc_tile,power_mw,11.6923
sbc_tile,setup_slack_ns,0.016401
sbc_tile,synth_cells,29069
sbc_tile,timed_endpoints,11060
sbc_tile,wire_length_um,112361
