name,figure,value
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
