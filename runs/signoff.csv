name,figure,value
dmttx_lane,bench_symbol_cycles,36
dmttx_lane,cell_area_um2,9470.21
dmttx_lane,core_area_um2,21179.8
dmttx_lane,die_area_um2,22159.6
dmttx_lane,excepted_endpoints,314
dmttx_lane,exceptions,24
dmttx_lane,hold_slack_ns,0.015029
dmttx_lane,max_delays_ns,2.25
dmttx_lane,period_ns,1.25
dmttx_lane,power_mw,57.6629
dmttx_lane,setup_slack_ns,0.050769
dmttx_lane,synth_cells,51055
dmttx_lane,timed_endpoints,50700
dmttx_lane,wire_length_um,271168
