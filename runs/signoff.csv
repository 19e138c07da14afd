name,figure,value
htd,bench_block_cycles,54055
htd,bench_lanes,4
htd,bench_stall_cycles,61978
htd,block_cycles_x_lanes,216220
htd,cell_area_um2,1.00555e+06
htd,core_area_um2,2.83473e+06
htd,die_area_um2,2.88728e+06
htd,excepted_endpoints,158
htd,exceptions,11
htd,hold_slack_ns,0.129181
htd,max_delays_ns,8.333
htd,period_ns,8.333
htd,power_mw,71.5094
htd,setup_slack_ns,0.990605
htd,synth_cells,45015
htd,timed_endpoints,48265
htd,wire_length_um,4.17424e+06
