name,figure,value
ubd,bench_block_cycles,4.794
ubd,bench_payload_latency,22
ubd,cell_area_um2,1.46705e+06
ubd,core_area_um2,5.44836e+06
ubd,die_area_um2,5.55025e+06
ubd,excepted_endpoints,6896
ubd,exceptions,20
ubd,hold_slack_ns,0.057697
ubd,max_delays_ns,8
ubd,period_ns,8.037
ubd,power_mw,91.0212
ubd,setup_slack_ns,0.202272
ubd,synth_cells,143621
ubd,timed_endpoints,41089
ubd,wire_length_um,5.64344e+06
ubd_revb,bench_block_cycles,4.794
ubd_revb,bench_payload_latency,22
ubd_revb,cell_area_um2,1.46972e+06
ubd_revb,core_area_um2,5.44836e+06
ubd_revb,die_area_um2,5.55025e+06
ubd_revb,eco_cells,235
ubd_revb,excepted_endpoints,6906
ubd_revb,exceptions,20
ubd_revb,hold_slack_ns,0.057674
ubd_revb,max_delays_ns,8
ubd_revb,period_ns,8.037
ubd_revb,power_mw,91.0999
ubd_revb,setup_slack_ns,0.191779
ubd_revb,synth_cells,144451
ubd_revb,timed_endpoints,41119
ubd_revb,wire_length_um,5.6669e+06
