name,figure,value
dmttx_lane,bench_clip_reads,892
dmttx_lane,bench_clip_samples,16230
dmttx_lane,bench_clip_share,0.0522
dmttx_lane,bench_symbol_cycles,36
dmttx_lane,cell_area_um2,10494.2
dmttx_lane,core_area_um2,21179.8
dmttx_lane,die_area_um2,22159.6
dmttx_lane,excepted_endpoints,314
dmttx_lane,exceptions,24
dmttx_lane,hold_slack_ns,0.015646
dmttx_lane,max_delays_ns,2.25
dmttx_lane,period_ns,1.25
dmttx_lane,power_mw,58.928
dmttx_lane,setup_slack_ns,0.214942
dmttx_lane,synth_cells,55017
dmttx_lane,timed_endpoints,55616
dmttx_lane,wire_length_um,295880
dmttx_lane-900,bench_clip_reads,892
dmttx_lane-900,bench_clip_samples,16230
dmttx_lane-900,bench_clip_share,0.0522
dmttx_lane-900,bench_symbol_cycles,36
dmttx_lane-900,cell_area_um2,10494.2
dmttx_lane-900,core_area_um2,21179.8
dmttx_lane-900,die_area_um2,22159.6
dmttx_lane-900,excepted_endpoints,314
dmttx_lane-900,exceptions,24
dmttx_lane-900,hold_slack_ns,0.015646
dmttx_lane-900,max_delays_ns,2.1111
dmttx_lane-900,period_ns,1.1111
dmttx_lane-900,power_mw,64.2518
dmttx_lane-900,setup_slack_ns,0.076042
dmttx_lane-900,synth_cells,55017
dmttx_lane-900,timed_endpoints,55616
dmttx_lane-900,wire_length_um,295880
dmttx_lane-eco,bench_symbol_cycles,36
dmttx_lane-eco,cell_area_um2,9536.3
dmttx_lane-eco,core_area_um2,21179.8
dmttx_lane-eco,die_area_um2,22159.6
dmttx_lane-eco,excepted_endpoints,314
dmttx_lane-eco,exceptions,24
dmttx_lane-eco,hold_slack_ns,0.015031
dmttx_lane-eco,max_delays_ns,2.25
dmttx_lane-eco,period_ns,1.25
dmttx_lane-eco,power_mw,57.817
dmttx_lane-eco,setup_slack_ns,0.033912
dmttx_lane-eco,synth_cells,51815
dmttx_lane-eco,timed_endpoints,50976
dmttx_lane-eco,wire_length_um,277655
dmttx_lane-metal,bench_clip_reads,892
dmttx_lane-metal,bench_clip_samples,16230
dmttx_lane-metal,bench_clip_share,0.0522
dmttx_lane-metal,bench_symbol_cycles,36
dmttx_lane-metal,cell_area_um2,9773.97
dmttx_lane-metal,core_area_um2,21179.8
dmttx_lane-metal,die_area_um2,22159.6
dmttx_lane-metal,excepted_endpoints,314
dmttx_lane-metal,exceptions,24
dmttx_lane-metal,hold_slack_ns,0.015793
dmttx_lane-metal,max_delays_ns,2.25
dmttx_lane-metal,period_ns,1.25
dmttx_lane-metal,power_mw,58.5512
dmttx_lane-metal,setup_slack_ns,0.22751
dmttx_lane-metal,synth_cells,52578
dmttx_lane-metal,timed_endpoints,51254
dmttx_lane-metal,wire_length_um,279102
dmttx_lane-metal-900,bench_clip_reads,892
dmttx_lane-metal-900,bench_clip_samples,16230
dmttx_lane-metal-900,bench_clip_share,0.0522
dmttx_lane-metal-900,bench_symbol_cycles,36
dmttx_lane-metal-900,cell_area_um2,9773.97
dmttx_lane-metal-900,core_area_um2,21179.8
dmttx_lane-metal-900,die_area_um2,22159.6
dmttx_lane-metal-900,excepted_endpoints,314
dmttx_lane-metal-900,exceptions,24
dmttx_lane-metal-900,hold_slack_ns,0.015793
dmttx_lane-metal-900,max_delays_ns,2.1111
dmttx_lane-metal-900,period_ns,1.1111
dmttx_lane-metal-900,power_mw,63.8281
dmttx_lane-metal-900,setup_slack_ns,0.08861
dmttx_lane-metal-900,synth_cells,52578
dmttx_lane-metal-900,timed_endpoints,51254
dmttx_lane-metal-900,wire_length_um,279102
