name,figure,value
ubd,bench_block_cycles,4.794
ubd,bench_payload_latency,22
ubd,cell_area_um2,1.31898e+06
ubd,core_area_um2,5.44836e+06
ubd,die_area_um2,5.55025e+06
ubd,excepted_endpoints,6862
ubd,exceptions,20
ubd,hold_slack_ns,0.039821
ubd,max_delays_ns,8
ubd,period_ns,8.037
ubd,power_mw,34.345
ubd,setup_slack_ns,0.086394
ubd,synth_cells,123336
ubd,timed_endpoints,41117
ubd,wire_length_um,6.41895e+06
ubd_reva1,bench_block_cycles,4.794
ubd_reva1,bench_payload_latency,22
ubd_reva1,cell_area_um2,1.46915e+06
ubd_reva1,core_area_um2,5.44836e+06
ubd_reva1,die_area_um2,5.55025e+06
ubd_reva1,eco_cells,199
ubd_reva1,excepted_endpoints,6906
ubd_reva1,exceptions,20
ubd_reva1,hold_slack_ns,0.050606
ubd_reva1,max_delays_ns,8
ubd_reva1,period_ns,8.037
ubd_reva1,power_mw,91.0865
ubd_reva1,setup_slack_ns,0.158662
ubd_reva1,synth_cells,144222
ubd_reva1,timed_endpoints,41119
ubd_reva1,wire_length_um,5.6844e+06
ubd_revb,bench_block_cycles,4.794
ubd_revb,bench_payload_latency,22
ubd_revb,cell_area_um2,1.32282e+06
ubd_revb,core_area_um2,5.44836e+06
ubd_revb,die_area_um2,5.55025e+06
ubd_revb,eco_cells,240
ubd_revb,excepted_endpoints,6872
ubd_revb,exceptions,20
ubd_revb,hold_slack_ns,0.040087
ubd_revb,max_delays_ns,8
ubd_revb,period_ns,8.037
ubd_revb,power_mw,34.4276
ubd_revb,setup_slack_ns,0.013719
ubd_revb,synth_cells,123306
ubd_revb,timed_endpoints,41147
ubd_revb,wire_length_um,6.45052e+06
ubd_revb1,bench_block_cycles,4.794
ubd_revb1,bench_payload_latency,22
ubd_revb1,cell_area_um2,1.47208e+06
ubd_revb1,core_area_um2,5.44836e+06
ubd_revb1,die_area_um2,5.55025e+06
ubd_revb1,eco_cells,222
ubd_revb1,excepted_endpoints,6916
ubd_revb1,exceptions,20
ubd_revb1,hold_slack_ns,0.033308
ubd_revb1,max_delays_ns,8
ubd_revb1,period_ns,8.037
ubd_revb1,power_mw,91.1645
ubd_revb1,setup_slack_ns,0.090522
ubd_revb1,synth_cells,144068
ubd_revb1,timed_endpoints,41149
ubd_revb1,wire_length_um,5.71088e+06
