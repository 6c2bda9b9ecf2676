name,figure,value
shaper_slice,bench_cycles,16000
shaper_slice,bench_dequeue_per_kcycle,100
shaper_slice,bench_egress_per_kcycle,600
shaper_slice,bench_steady_end_ns,20947
shaper_slice,bench_steady_start_ns,7035
shaper_slice,cell_area_um2,7534.45
shaper_slice,core_area_um2,26522.2
shaper_slice,die_area_um2,26887.1
shaper_slice,excepted_endpoints,0
shaper_slice,exceptions,1
shaper_slice,hold_slack_ns,0.009245
shaper_slice,period_ns,0.8695
shaper_slice,power_mw,64.9085
shaper_slice,setup_slack_ns,0.021587
shaper_slice,synth_cells,40631
shaper_slice,timed_endpoints,35922
shaper_slice,wire_length_um,445799
