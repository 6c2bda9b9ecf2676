name,figure,value
shaper_slice,bench_cycles,16000
shaper_slice,bench_dequeue_per_kcycle,100
shaper_slice,bench_egress_per_kcycle,600
shaper_slice,bench_steady_end_ns,20947
shaper_slice,bench_steady_start_ns,7035
shaper_slice,cell_area_um2,8577.11
shaper_slice,core_area_um2,26522.2
shaper_slice,die_area_um2,26887.1
shaper_slice,excepted_endpoints,0
shaper_slice,exceptions,1
shaper_slice,hold_slack_ns,0.005627
shaper_slice,period_ns,0.8695
shaper_slice,power_mw,61.3568
shaper_slice,setup_slack_ns,0.02159
shaper_slice,synth_cells,44463
shaper_slice,timed_endpoints,44332
shaper_slice,wire_length_um,509556
shaper_slice_eco,bench_cycles,16000
shaper_slice_eco,bench_dequeue_per_kcycle,100
shaper_slice_eco,bench_egress_per_kcycle,600
shaper_slice_eco,bench_steady_end_ns,20947
shaper_slice_eco,bench_steady_start_ns,7035
shaper_slice_eco,cell_area_um2,7913.67
shaper_slice_eco,core_area_um2,26522.2
shaper_slice_eco,die_area_um2,26887.1
shaper_slice_eco,excepted_endpoints,0
shaper_slice_eco,exceptions,1
shaper_slice_eco,hold_slack_ns,0.011634
shaper_slice_eco,period_ns,0.8695
shaper_slice_eco,power_mw,64.4894
shaper_slice_eco,setup_slack_ns,0.017249
shaper_slice_eco,synth_cells,43689
shaper_slice_eco,timed_endpoints,37762
shaper_slice_eco,wire_length_um,467353
shaper_top,bench_cycles,16000
shaper_top,bench_dequeue_per_kcycle,100
shaper_top,bench_egress_per_kcycle,600
shaper_top,bench_steady_end_ns,20947
shaper_top,bench_steady_start_ns,7035
shaper_top,cell_area_um2,5145.4
shaper_top,core_area_um2,24894.5
shaper_top,die_area_um2,198458
shaper_top,excepted_endpoints,4
shaper_top,exceptions,3
shaper_top,hold_slack_ns,0.010755
shaper_top,max_delays_ns,0.8695
shaper_top,period_ns,0.8695
shaper_top,power_mw,395.033
shaper_top,setup_slack_ns,0.033785
shaper_top,synth_cells,15819
shaper_top,timed_endpoints,38690
shaper_top,wire_length_um,893603
shaper_top_eco,bench_cycles,16000
shaper_top_eco,bench_dequeue_per_kcycle,100
shaper_top_eco,bench_egress_per_kcycle,600
shaper_top_eco,bench_steady_end_ns,20947
shaper_top_eco,bench_steady_start_ns,7035
shaper_top_eco,cell_area_um2,6050.86
shaper_top_eco,core_area_um2,24894.5
shaper_top_eco,die_area_um2,198458
shaper_top_eco,excepted_endpoints,4
shaper_top_eco,exceptions,3
shaper_top_eco,hold_slack_ns,0.009984
shaper_top_eco,max_delays_ns,0.8695
shaper_top_eco,period_ns,0.8695
shaper_top_eco,power_mw,424.762
shaper_top_eco,setup_slack_ns,0.012568
shaper_top_eco,synth_cells,29501
shaper_top_eco,timed_endpoints,38590
shaper_top_eco,wire_length_um,871579
