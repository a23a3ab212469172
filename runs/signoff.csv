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
orc_tile_125,bench_frame_cycles,283304
orc_tile_125,cell_area_um2,416472
orc_tile_125,core_area_um2,1.17939e+06
orc_tile_125,die_area_um2,1.54904e+06
orc_tile_125,excepted_endpoints,8
orc_tile_125,exceptions,6
orc_tile_125,hold_slack_ns,0.0571
orc_tile_125,max_delays_ns,8
orc_tile_125,period_ns,8
orc_tile_125,power_mw,23.4436
orc_tile_125,setup_slack_ns,0.516333
orc_tile_125,synth_cells,16776
orc_tile_125,timed_endpoints,22948
orc_tile_125,wire_length_um,1.31514e+06
orc_tile_eco,bench_frame_cycles,283304
orc_tile_eco,cell_area_um2,460584
orc_tile_eco,core_area_um2,1.17939e+06
orc_tile_eco,die_area_um2,1.54904e+06
orc_tile_eco,excepted_endpoints,8
orc_tile_eco,exceptions,6
orc_tile_eco,hold_slack_ns,0.105648
orc_tile_eco,max_delays_ns,8.7
orc_tile_eco,period_ns,8.7
orc_tile_eco,power_mw,21.7977
orc_tile_eco,setup_slack_ns,0.584301
orc_tile_eco,synth_cells,17150
orc_tile_eco,timed_endpoints,22948
orc_tile_eco,wire_length_um,1.41949e+06
orc_tile_eco_abort,bench_frame_cycles,283304
orc_tile_eco_abort,cell_area_um2,482866
orc_tile_eco_abort,core_area_um2,1.17939e+06
orc_tile_eco_abort,die_area_um2,1.54904e+06
orc_tile_eco_abort,excepted_endpoints,8
orc_tile_eco_abort,exceptions,6
orc_tile_eco_abort,hold_slack_ns,0.109226
orc_tile_eco_abort,max_delays_ns,8.7
orc_tile_eco_abort,period_ns,8.7
orc_tile_eco_abort,power_mw,21.8165
orc_tile_eco_abort,setup_slack_ns,0.53104
orc_tile_eco_abort,synth_cells,16630
orc_tile_eco_abort,timed_endpoints,22948
orc_tile_eco_abort,wire_length_um,1.44389e+06
orc_tile_eco_seed,bench_frame_cycles,283304
orc_tile_eco_seed,cell_area_um2,460905
orc_tile_eco_seed,core_area_um2,1.17939e+06
orc_tile_eco_seed,die_area_um2,1.54904e+06
orc_tile_eco_seed,excepted_endpoints,8
orc_tile_eco_seed,exceptions,6
orc_tile_eco_seed,hold_slack_ns,0.107331
orc_tile_eco_seed,max_delays_ns,8.7
orc_tile_eco_seed,period_ns,8.7
orc_tile_eco_seed,power_mw,21.7996
orc_tile_eco_seed,setup_slack_ns,0.583477
orc_tile_eco_seed,synth_cells,16603
orc_tile_eco_seed,timed_endpoints,22948
orc_tile_eco_seed,wire_length_um,1.42094e+06
orc_tile_lp,bench_frame_cycles,283304
orc_tile_lp,cell_area_um2,407108
orc_tile_lp,core_area_um2,1.17939e+06
orc_tile_lp,die_area_um2,1.54904e+06
orc_tile_lp,excepted_endpoints,8
orc_tile_lp,exceptions,6
orc_tile_lp,hold_slack_ns,0.054912
orc_tile_lp,max_delays_ns,8.7
orc_tile_lp,period_ns,8.7
orc_tile_lp,power_mw,10.6979
orc_tile_lp,setup_slack_ns,0.524529
orc_tile_lp,synth_cells,14315
orc_tile_lp,timed_endpoints,22608
orc_tile_lp,wire_length_um,1.20087e+06
orc_tile_spare,bench_frame_cycles,283304
orc_tile_spare,cell_area_um2,482866
orc_tile_spare,core_area_um2,1.17939e+06
orc_tile_spare,die_area_um2,1.54904e+06
orc_tile_spare,excepted_endpoints,8
orc_tile_spare,exceptions,6
orc_tile_spare,hold_slack_ns,0.109162
orc_tile_spare,max_delays_ns,8.7
orc_tile_spare,period_ns,8.7
orc_tile_spare,power_mw,21.8077
orc_tile_spare,setup_slack_ns,0.582222
orc_tile_spare,synth_cells,16603
orc_tile_spare,timed_endpoints,22948
orc_tile_spare,wire_length_um,1.43412e+06
orc_top,bench_frame_cycles,283304
orc_top,cell_area_um2,445854
orc_top,core_area_um2,1.48099e+06
orc_top,die_area_um2,7.87261e+06
orc_top,excepted_endpoints,344
orc_top,exceptions,15
orc_top,hold_slack_ns,0.126499
orc_top,max_delays_ns,48.7
orc_top,period_ns,8.7
orc_top,power_mw,111.599
orc_top,setup_slack_ns,1.2114
orc_top,synth_cells,16003
orc_top,timed_endpoints,20245
orc_top,wire_length_um,2.09361e+06
orc_top_125,bench_frame_cycles,283304
orc_top_125,cell_area_um2,465597
orc_top_125,core_area_um2,1.48099e+06
orc_top_125,die_area_um2,7.87261e+06
orc_top_125,excepted_endpoints,344
orc_top_125,exceptions,15
orc_top_125,hold_slack_ns,0.139407
orc_top_125,max_delays_ns,48
orc_top_125,period_ns,8
orc_top_125,power_mw,121.066
orc_top_125,setup_slack_ns,0.809781
orc_top_125,synth_cells,14545
orc_top_125,timed_endpoints,20245
orc_top_125,wire_length_um,2.0581e+06
orc_top_eco,bench_frame_cycles,283304
orc_top_eco,cell_area_um2,518423
orc_top_eco,core_area_um2,1.48099e+06
orc_top_eco,die_area_um2,7.87261e+06
orc_top_eco,excepted_endpoints,344
orc_top_eco,exceptions,15
orc_top_eco,hold_slack_ns,0.132566
orc_top_eco,max_delays_ns,48.7
orc_top_eco,period_ns,8.7
orc_top_eco,power_mw,112.883
orc_top_eco,setup_slack_ns,0.763776
orc_top_eco,synth_cells,16003
orc_top_eco,timed_endpoints,20245
orc_top_eco,wire_length_um,2.18922e+06
orc_top_eco_abort,bench_frame_cycles,283304
orc_top_eco_abort,cell_area_um2,540718
orc_top_eco_abort,core_area_um2,1.48099e+06
orc_top_eco_abort,die_area_um2,7.87261e+06
orc_top_eco_abort,excepted_endpoints,344
orc_top_eco_abort,exceptions,15
orc_top_eco_abort,hold_slack_ns,0.132562
orc_top_eco_abort,max_delays_ns,48.7
orc_top_eco_abort,period_ns,8.7
orc_top_eco_abort,power_mw,112.965
orc_top_eco_abort,setup_slack_ns,0.759953
orc_top_eco_abort,synth_cells,16003
orc_top_eco_abort,timed_endpoints,20245
orc_top_eco_abort,wire_length_um,2.20319e+06
orc_top_eco_seed,bench_frame_cycles,283304
orc_top_eco_seed,cell_area_um2,518423
orc_top_eco_seed,core_area_um2,1.48099e+06
orc_top_eco_seed,die_area_um2,7.87261e+06
orc_top_eco_seed,excepted_endpoints,344
orc_top_eco_seed,exceptions,15
orc_top_eco_seed,hold_slack_ns,0.132566
orc_top_eco_seed,max_delays_ns,48.7
orc_top_eco_seed,period_ns,8.7
orc_top_eco_seed,power_mw,112.891
orc_top_eco_seed,setup_slack_ns,0.763776
orc_top_eco_seed,synth_cells,16003
orc_top_eco_seed,timed_endpoints,20245
orc_top_eco_seed,wire_length_um,2.18922e+06
orc_top_lp,bench_frame_cycles,283304
orc_top_lp,cell_area_um2,480522
orc_top_lp,core_area_um2,1.48099e+06
orc_top_lp,die_area_um2,7.87261e+06
orc_top_lp,excepted_endpoints,344
orc_top_lp,exceptions,15
orc_top_lp,hold_slack_ns,0.111091
orc_top_lp,max_delays_ns,48.7
orc_top_lp,period_ns,8.7
orc_top_lp,power_mw,55.0963
orc_top_lp,setup_slack_ns,0.901186
orc_top_lp,synth_cells,11929
orc_top_lp,timed_endpoints,20225
orc_top_lp,wire_length_um,2.05907e+06
orc_top_spare,bench_frame_cycles,283304
orc_top_spare,cell_area_um2,540718
orc_top_spare,core_area_um2,1.48099e+06
orc_top_spare,die_area_um2,7.87261e+06
orc_top_spare,excepted_endpoints,344
orc_top_spare,exceptions,15
orc_top_spare,hold_slack_ns,0.132562
orc_top_spare,max_delays_ns,48.7
orc_top_spare,period_ns,8.7
orc_top_spare,power_mw,112.929
orc_top_spare,setup_slack_ns,0.759953
orc_top_spare,synth_cells,16003
orc_top_spare,timed_endpoints,20245
orc_top_spare,wire_length_um,2.20319e+06
