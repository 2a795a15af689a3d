name,figure,value
bsc_tile,bench_first_code_cycles,12
bsc_tile,bench_power_from_ns,43409
bsc_tile,bench_power_to_ns,124455
bsc_tile,bench_refresh_cycles,267
bsc_tile,cell_area_um2,105228
bsc_tile,core_area_um2,184053
bsc_tile,die_area_um2,192199
bsc_tile,excepted_endpoints,0
bsc_tile,exceptions,1
bsc_tile,hold_slack_ns,0.028092
bsc_tile,period_ns,8.695
bsc_tile,power_mw,7.5277
bsc_tile,setup_slack_ns,0.10468
bsc_tile,synth_cells,5540
bsc_tile,timed_endpoints,5639
bsc_tile,wire_length_um,426398
