name,figure,value
bsc_tile,cell_area_um2,104294
bsc_tile,core_area_um2,181498
bsc_tile,die_area_um2,189565
bsc_tile,excepted_endpoints,0
bsc_tile,exceptions,1
bsc_tile,hold_slack_ns,0.059305
bsc_tile,period_ns,8.695
bsc_tile,power_mw,10.5126
bsc_tile,setup_slack_ns,0.274981
bsc_tile,synth_cells,5540
bsc_tile,timed_endpoints,5639
bsc_tile,wire_length_um,426225
bsc_top,bench_first_code_cycles,12
bsc_top,bench_power_from_ns,43409
bsc_top,bench_power_to_ns,124455
bsc_top,bench_refresh_cycles,267
bsc_top,cell_area_um2,394761
bsc_top,core_area_um2,2.84035e+06
bsc_top,die_area_um2,2.90147e+06
bsc_top,excepted_endpoints,270
bsc_top,exceptions,23
bsc_top,hold_slack_ns,0.036357
bsc_top,max_delays_ns,8
bsc_top,period_ns,8.695
bsc_top,power_mw,78.092
bsc_top,setup_slack_ns,0.208702
bsc_top,synth_cells,11012
bsc_top,timed_endpoints,22809
bsc_top,wire_length_um,2.3099e+06
bsc_top_revb,bench_first_code_cycles,12
bsc_top_revb,bench_power_from_ns,43409
bsc_top_revb,bench_power_to_ns,124455
bsc_top_revb,bench_refresh_cycles,267
bsc_top_revb,cell_area_um2,394761
bsc_top_revb,core_area_um2,2.84035e+06
bsc_top_revb,die_area_um2,2.90147e+06
bsc_top_revb,excepted_endpoints,270
bsc_top_revb,exceptions,23
bsc_top_revb,hold_slack_ns,0.036357
bsc_top_revb,max_delays_ns,8
bsc_top_revb,period_ns,8.695
bsc_top_revb,power_mw,78.0965
bsc_top_revb,setup_slack_ns,0.208702
bsc_top_revb,synth_cells,11015
bsc_top_revb,timed_endpoints,22809
bsc_top_revb,wire_length_um,2.31196e+06
