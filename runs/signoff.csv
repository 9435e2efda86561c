name,figure,value
muscovite,bench_cycles,402630
muscovite,bench_register_access_max,7
muscovite,bench_register_access_min,5
muscovite,bench_start_latency,13
muscovite,bench_symbol_cycles,26208
muscovite,cell_area_um2,13302.3
muscovite,core_area_um2,30591.4
muscovite,die_area_um2,32163.2
muscovite,excepted_endpoints,202
muscovite,exceptions,15
muscovite,hold_slack_ns,0.002113
muscovite,max_delays_ns,1.5
muscovite,period_ns,1
muscovite,power_mw,21.5552
muscovite,setup_slack_ns,0.021817
muscovite,synth_cells,93062
muscovite,timed_endpoints,49917
muscovite,wire_length_um,542943
