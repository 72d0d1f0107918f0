name,figure,value
bicm,bench_fec_frame_cycles,3064
bicm,cell_area_um2,591290
bicm,core_area_um2,7.58184e+06
bicm,die_area_um2,7.69837e+06
bicm,excepted_endpoints,22
bicm,exceptions,7
bicm,hold_slack_ns,-0.240496
bicm,max_delays_ns,6
bicm,period_ns,12.152
bicm,power_mw,198.484
bicm,setup_slack_ns,-0.755447
bicm,synth_cells,31507
bicm,timed_endpoints,44775
bicm,wire_length_um,4.13816e+06
