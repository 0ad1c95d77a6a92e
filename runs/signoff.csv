name,figure,value
makalu,bench_bist_cycles,5125
makalu,bench_frames_lost,0
makalu,bench_sweep_cycles,553
makalu,cell_area_um2,787959
makalu,core_area_um2,3.09299e+06
makalu,die_area_um2,6.0516e+06
makalu,excepted_endpoints,11759
makalu,exceptions,29
makalu,hold_slack_ns,0.040891
makalu,max_delays_ns,8.695
makalu,period_ns,8.695
makalu,power_mw,49.5888
makalu,setup_slack_ns,0.180567
makalu,synth_cells,40434
makalu,timed_endpoints,58356
makalu,wire_length_um,2.46654e+06
