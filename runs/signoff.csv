name,figure,value
ubd,bench_block_cycles,4.794
ubd,bench_payload_latency,22
ubd,cell_area_um2,1.45476e+06
ubd,core_area_um2,5.44836e+06
ubd,die_area_um2,5.55025e+06
ubd,excepted_endpoints,6890
ubd,exceptions,20
ubd,hold_slack_ns,0.038889
ubd,max_delays_ns,8
ubd,period_ns,8.037
ubd,power_mw,90.5634
ubd,setup_slack_ns,0.101481
ubd,synth_cells,143621
ubd,timed_endpoints,41086
ubd,wire_length_um,5.65006e+06
