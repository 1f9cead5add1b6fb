name,figure,value
rdoq,aspect_ratio,2.203
rdoq,bench_latency_cycles,1088
rdoq,bench_latency_l0_cycles,64
rdoq,bench_tu_cycles,1026
rdoq,cell_area_um2,25435
rdoq,core_area_um2,55592.6
rdoq,die_area_um2,57815.5
rdoq,excepted_endpoints,2576
rdoq,exceptions,16
rdoq,hold_slack_ns,0.001328
rdoq,max_delays_ns,0.909
rdoq,period_ns,0.909
rdoq,power_mw,150.805
rdoq,setup_slack_ns,0.001107
rdoq,synth_cells,156772
rdoq,timed_endpoints,111435
rdoq,wire_length_um,1.01597e+06
