name,figure,value
bicm,bench_fec_frame_cycles,3064
bicm,cell_area_um2,591680
bicm,core_area_um2,7.58184e+06
bicm,die_area_um2,7.69837e+06
bicm,excepted_endpoints,28
bicm,exceptions,7
bicm,hold_slack_ns,-0.381995
bicm,max_delays_ns,6
bicm,period_ns,12.152
bicm,power_mw,198.679
bicm,setup_slack_ns,-0.735056
bicm,synth_cells,31507
bicm,timed_endpoints,44778
bicm,wire_length_um,4.14183e+06
