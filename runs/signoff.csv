name,figure,value
htd,bench_block_cycles,54055
htd,bench_lanes,4
htd,bench_stall_cycles,61978
htd,block_cycles_x_lanes,216220
htd,cell_area_um2,1.00195e+06
htd,core_area_um2,2.83473e+06
htd,die_area_um2,2.88728e+06
htd,excepted_endpoints,156
htd,exceptions,11
htd,hold_slack_ns,0.048113
htd,max_delays_ns,8.333
htd,period_ns,8.333
htd,power_mw,72.1708
htd,setup_slack_ns,0.874149
htd,synth_cells,44938
htd,timed_endpoints,48127
htd,wire_length_um,5.04632e+06
