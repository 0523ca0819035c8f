name,figure,value
eye_tracker,bench_cycles_per_pixel,16
eye_tracker,bench_gaze_latency_cycles,54785
eye_tracker,cell_area_um2,23390.2
eye_tracker,core_area_um2,119589
eye_tracker,die_area_um2,122612
eye_tracker,excepted_endpoints,138
eye_tracker,exceptions,20
eye_tracker,hold_slack_ns,0.001102
eye_tracker,max_delays_ns,1
eye_tracker,period_ns,1
eye_tracker,power_mw,69.3254
eye_tracker,setup_slack_ns,0.003805
eye_tracker,synth_cells,168342
eye_tracker,timed_endpoints,100733
eye_tracker,wire_length_um,1.20524e+06
