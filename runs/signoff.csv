name,figure,value
makalu,bench_bist_cycles,5125
makalu,bench_frames_lost,0
makalu,bench_full_load_busy_least,8
makalu,bench_full_load_from_ns,5.6161e+06
makalu,bench_full_load_to_ns,6.9261e+06
makalu,bench_sweep_cycles,553
makalu,cell_area_um2,876181
makalu,core_area_um2,3.26619e+06
makalu,die_area_um2,6.29006e+06
makalu,excepted_endpoints,13967
makalu,exceptions,29
makalu,hold_slack_ns,0.05011
makalu,max_delays_ns,8.695
makalu,period_ns,8.695
makalu,power_mw,57.5029
makalu,setup_slack_ns,0.103062
makalu,synth_cells,46186
makalu,timed_endpoints,65024
makalu,utilization_less_keepout_pct,52.3858
makalu,wire_length_um,2.78612e+06
makalu_1p1,bench_bist_cycles,5125
makalu_1p1,bench_frames_lost,0
makalu_1p1,bench_full_load_busy_least,8
makalu_1p1,bench_full_load_from_ns,5.6161e+06
makalu_1p1,bench_full_load_to_ns,6.9261e+06
makalu_1p1,bench_sweep_cycles,553
makalu_1p1,cell_area_um2,786201
makalu_1p1,core_area_um2,3.09299e+06
makalu_1p1,die_area_um2,6.0516e+06
makalu_1p1,excepted_endpoints,11827
makalu_1p1,exceptions,29
makalu_1p1,hold_slack_ns,0.048096
makalu_1p1,max_delays_ns,8.695
makalu_1p1,period_ns,8.695
makalu_1p1,power_mw,51.9564
makalu_1p1,setup_slack_ns,0.016804
makalu_1p1,synth_cells,41059
makalu_1p1,timed_endpoints,58478
makalu_1p1,wire_length_um,2.49352e+06
