name,figure,value
csi_capture,bench_cycles,36664
csi_capture,bench_words_per_kcycle,276
csi_capture,cell_area_um2,13274.7
csi_capture,core_area_um2,59297
csi_capture,die_area_um2,60354.2
csi_capture,excepted_endpoints,1064
csi_capture,exceptions,30
csi_capture,hold_slack_ns,0.00199
csi_capture,max_delays_ns,16.5889
csi_capture,period_ns,0.8889
csi_capture,power_mw,50.8789
csi_capture,setup_slack_ns,0.005731
csi_capture,synth_cells,76772
csi_capture,timed_endpoints,72386
csi_capture,wire_length_um,676609
