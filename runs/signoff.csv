name,figure,value
htd,bench_block_cycles,54055
htd,bench_lanes,4
htd,bench_stall_cycles,61983
htd,block_cycles_x_lanes,216220
htd,cell_area_um2,1.01334e+06
htd,core_area_um2,2.83473e+06
htd,die_area_um2,2.88728e+06
htd,excepted_endpoints,194
htd,exceptions,12
htd,hold_slack_ns,0.110999
htd,max_delays_ns,8.333
htd,period_ns,8.333
htd,power_mw,46.7199
htd,setup_slack_ns,0.978006
htd,synth_cells,41373
htd,timed_endpoints,48544
htd,wire_length_um,4.19549e+06
htd8,bench_block_cycles,30705
htd8,bench_lanes,8
htd8,bench_stall_cycles,43293
htd8,block_cycles_x_lanes,245640
htd8,cell_area_um2,1.25786e+06
htd8,core_area_um2,3.25445e+06
htd8,die_area_um2,3.31073e+06
htd8,excepted_endpoints,194
htd8,exceptions,12
htd8,hold_slack_ns,0.11797
htd8,max_delays_ns,8.333
htd8,period_ns,8.333
htd8,power_mw,60.8666
htd8,setup_slack_ns,1.07532
htd8,synth_cells,56402
htd8,timed_endpoints,57452
htd8,wire_length_um,5.3286e+06
