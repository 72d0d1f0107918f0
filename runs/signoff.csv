name,figure,value
bicm,bench_fec_frame_cycles,3064
bicm,cell_area_um2,544229
bicm,core_area_um2,7.58184e+06
bicm,die_area_um2,7.69837e+06
bicm,excepted_endpoints,22
bicm,exceptions,7
bicm,hold_slack_ns,0.017496
bicm,max_delays_ns,6
bicm,period_ns,12.152
bicm,power_mw,190.646
bicm,setup_slack_ns,0.409716
bicm,synth_cells,32255
bicm,timed_endpoints,45768
bicm,wire_length_um,3.77042e+06
bicm_pause,bench_fec_frame_cycles,3064
bicm_pause,bench_pause_fec_frame_cycles,3992
bicm_pause,cell_area_um2,544275
bicm_pause,core_area_um2,7.58184e+06
bicm_pause,die_area_um2,7.69837e+06
bicm_pause,excepted_endpoints,22
bicm_pause,exceptions,7
bicm_pause,hold_slack_ns,0.017606
bicm_pause,max_delays_ns,6
bicm_pause,period_ns,12.152
bicm_pause,power_mw,190.649
bicm_pause,setup_slack_ns,0.409716
bicm_pause,synth_cells,32222
bicm_pause,timed_endpoints,45771
bicm_pause,wire_length_um,3.77358e+06
