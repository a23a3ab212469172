name,figure,value
orc_tile,bench_frame_cycles,283304
orc_tile,cell_area_um2,393943
orc_tile,core_area_um2,1.17939e+06
orc_tile,die_area_um2,1.54904e+06
orc_tile,excepted_endpoints,8
orc_tile,exceptions,6
orc_tile,hold_slack_ns,0.075708
orc_tile,max_delays_ns,8.7
orc_tile,period_ns,8.7
orc_tile,power_mw,21.5351
orc_tile,setup_slack_ns,0.650822
orc_tile,synth_cells,17150
orc_tile,timed_endpoints,22948
orc_tile,wire_length_um,1.34902e+06
