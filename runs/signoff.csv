name,figure,value
csi_capture,bench_cycles,36664
csi_capture,bench_words_per_kcycle,276
csi_capture,cell_area_um2,13473.7
csi_capture,core_area_um2,60302.9
csi_capture,die_area_um2,61369
csi_capture,excepted_endpoints,1064
csi_capture,exceptions,30
csi_capture,hold_slack_ns,0.00549
csi_capture,max_delays_ns,16.5889
csi_capture,period_ns,0.8889
csi_capture,power_mw,46.7399
csi_capture,setup_slack_ns,0.00528
csi_capture,synth_cells,76911
csi_capture,timed_endpoints,75910
csi_capture,wire_length_um,724093
csi_capture-rev1,bench_cycles,36664
csi_capture-rev1,bench_words_per_kcycle,276
csi_capture-rev1,cell_area_um2,13268.4
csi_capture-rev1,core_area_um2,60302.9
csi_capture-rev1,die_area_um2,61369
csi_capture-rev1,excepted_endpoints,1064
csi_capture-rev1,exceptions,30
csi_capture-rev1,hold_slack_ns,0.005031
csi_capture-rev1,max_delays_ns,16.5889
csi_capture-rev1,period_ns,0.8889
csi_capture-rev1,power_mw,51.1808
csi_capture-rev1,setup_slack_ns,0.005144
csi_capture-rev1,synth_cells,76626
csi_capture-rev1,timed_endpoints,72518
csi_capture-rev1,wire_length_um,664022
