name,figure,value
astoria_tae,bench_latency_cycles,64490
astoria_tae,bench_symbol_cycles,58580
astoria_tae,cell_area_um2,12183.7
astoria_tae,core_area_um2,67024.2
astoria_tae,die_area_um2,69325.7
astoria_tae,excepted_endpoints,668
astoria_tae,exceptions,40
astoria_tae,hold_slack_ns,0.013362
astoria_tae,max_delays_ns,0.6
astoria_tae,period_ns,0.678
astoria_tae,power_mw,69.9551
astoria_tae,setup_slack_ns,0.03342
astoria_tae,synth_cells,71598
astoria_tae,timed_endpoints,109919
astoria_tae,wire_length_um,904506
