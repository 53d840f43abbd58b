name,figure,value
dmttx_lane,bench_symbol_cycles,36
dmttx_lane,cell_area_um2,9761.19
dmttx_lane,core_area_um2,21179.8
dmttx_lane,die_area_um2,22159.6
dmttx_lane,excepted_endpoints,314
dmttx_lane,exceptions,24
dmttx_lane,hold_slack_ns,0.015052
dmttx_lane,max_delays_ns,2.25
dmttx_lane,period_ns,1.25
dmttx_lane,power_mw,77.5554
dmttx_lane,setup_slack_ns,0.164032
dmttx_lane,synth_cells,56767
dmttx_lane,timed_endpoints,50302
dmttx_lane,wire_length_um,281909
