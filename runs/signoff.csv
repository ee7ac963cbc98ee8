name,figure,value
astoria_tae,bench_latency_cycles,64490
astoria_tae,bench_symbol_cycles,58580
astoria_tae,cell_area_um2,12066.4
astoria_tae,core_area_um2,67024.2
astoria_tae,die_area_um2,69325.7
astoria_tae,excepted_endpoints,668
astoria_tae,exceptions,40
astoria_tae,hold_slack_ns,0.014098
astoria_tae,max_delays_ns,0.6
astoria_tae,period_ns,0.678
astoria_tae,power_mw,69.9409
astoria_tae,setup_slack_ns,0.042178
astoria_tae,synth_cells,71321
astoria_tae,timed_endpoints,109996
astoria_tae,wire_length_um,901571
astoria_tae_u2,bench_latency_cycles,34116
astoria_tae_u2,bench_symbol_cycles,34100
astoria_tae_u2,cell_area_um2,15095.1
astoria_tae_u2,core_area_um2,68938.2
astoria_tae_u2,die_area_um2,71272.1
astoria_tae_u2,excepted_endpoints,668
astoria_tae_u2,exceptions,40
astoria_tae_u2,hold_slack_ns,0.013588
astoria_tae_u2,max_delays_ns,0.6
astoria_tae_u2,period_ns,0.678
astoria_tae_u2,power_mw,71.3092
astoria_tae_u2,setup_slack_ns,0.03214
astoria_tae_u2,synth_cells,91893
astoria_tae_u2,timed_endpoints,126293
astoria_tae_u2,wire_length_um,1.04406e+06
