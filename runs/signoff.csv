name,figure,value
qarb,bench_commands_per_kilocycle,1000
qarb,bench_context_load_cycles,32
qarb,bench_switch_idle_cycles,2
qarb,cell_area_um2,10367.2
qarb,core_area_um2,38664.8
qarb,die_area_um2,40429.3
qarb,excepted_endpoints,476
qarb,exceptions,17
qarb,hold_slack_ns,0.008026
qarb,max_delays_ns,0.909
qarb,period_ns,0.909
qarb,power_mw,116.045
qarb,setup_slack_ns,0.032954
qarb,synth_cells,56319
qarb,timed_endpoints,64502
qarb,wire_length_um,697867
