name,figure,value
qarb,bench_commands_per_kilocycle,1000
qarb,bench_context_load_cycles,32
qarb,bench_switch_idle_cycles,2
qarb,cell_area_um2,10406.3
qarb,core_area_um2,38664.8
qarb,die_area_um2,40429.3
qarb,excepted_endpoints,480
qarb,exceptions,17
qarb,hold_slack_ns,0.010524
qarb,max_delays_ns,0.909
qarb,period_ns,0.909
qarb,power_mw,115.996
qarb,setup_slack_ns,0.035991
qarb,synth_cells,56319
qarb,timed_endpoints,64502
qarb,wire_length_um,702186
qarb16,bench_commands_per_kilocycle,1000
qarb16,bench_context_load_cycles,32
qarb16,bench_switch_idle_cycles,2
qarb16,cell_area_um2,16053.8
qarb16,core_area_um2,48977.6
qarb16,die_area_um2,50961.4
qarb16,excepted_endpoints,480
qarb16,exceptions,17
qarb16,hold_slack_ns,0.005422
qarb16,max_delays_ns,0.909
qarb16,period_ns,0.909
qarb16,power_mw,144.177
qarb16,setup_slack_ns,0.012956
qarb16,synth_cells,89833
qarb16,timed_endpoints,91472
qarb16,wire_length_um,1.14429e+06
qarb16_eco1,bench_commands_per_kilocycle,1000
qarb16_eco1,bench_context_load_cycles,32
qarb16_eco1,bench_switch_idle_cycles,2
qarb16_eco1,cell_area_um2,15979.7
qarb16_eco1,core_area_um2,48977.6
qarb16_eco1,die_area_um2,50961.4
qarb16_eco1,excepted_endpoints,476
qarb16_eco1,exceptions,17
qarb16_eco1,hold_slack_ns,0.009306
qarb16_eco1,max_delays_ns,0.909
qarb16_eco1,period_ns,0.909
qarb16_eco1,power_mw,144.265
qarb16_eco1,setup_slack_ns,0.025248
qarb16_eco1,synth_cells,89792
qarb16_eco1,timed_endpoints,91460
qarb16_eco1,wire_length_um,1.19607e+06
qarb_eco1,bench_commands_per_kilocycle,1000
qarb_eco1,bench_context_load_cycles,32
qarb_eco1,bench_switch_idle_cycles,2
qarb_eco1,cell_area_um2,10410.9
qarb_eco1,core_area_um2,38664.8
qarb_eco1,die_area_um2,40429.3
qarb_eco1,excepted_endpoints,476
qarb_eco1,exceptions,17
qarb_eco1,hold_slack_ns,0.010524
qarb_eco1,max_delays_ns,0.909
qarb_eco1,period_ns,0.909
qarb_eco1,power_mw,116
qarb_eco1,setup_slack_ns,0.035803
qarb_eco1,synth_cells,56714
qarb_eco1,timed_endpoints,64502
qarb_eco1,wire_length_um,703568
