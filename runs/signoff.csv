name,figure,value
bicm,bench_fec_frame_cycles,3064
bicm,cell_area_um2,544831
bicm,core_area_um2,7.58184e+06
bicm,die_area_um2,7.69837e+06
bicm,excepted_endpoints,24
bicm,exceptions,7
bicm,hold_slack_ns,0.036478
bicm,max_delays_ns,6
bicm,period_ns,12.152
bicm,power_mw,190.13
bicm,setup_slack_ns,0.129731
bicm,synth_cells,32314
bicm,timed_endpoints,45726
bicm,wire_length_um,3.83579e+06
bicm_pause,bench_fec_frame_cycles,3064
bicm_pause,bench_pause_fec_frame_cycles,3992
bicm_pause,cell_area_um2,544834
bicm_pause,core_area_um2,7.58184e+06
bicm_pause,die_area_um2,7.69837e+06
bicm_pause,excepted_endpoints,24
bicm_pause,exceptions,7
bicm_pause,hold_slack_ns,0.036478
bicm_pause,max_delays_ns,6
bicm_pause,period_ns,12.152
bicm_pause,power_mw,190.133
bicm_pause,setup_slack_ns,0.129731
bicm_pause,synth_cells,32307
bicm_pause,timed_endpoints,45729
bicm_pause,wire_length_um,3.8388e+06
