name,figure,value
lrm_quad,bench_degraded_words_per_cycle,0.9375
lrm_quad,bench_full_rate_words_per_cycle,1
lrm_quad,bench_lanes,16
lrm_quad,bench_reduced_rate_words_per_cycle,0.625
lrm_quad,cell_area_um2,1738.65
lrm_quad,core_area_um2,3731.9
lrm_quad,die_area_um2,4017.66
lrm_quad,excepted_endpoints,610
lrm_quad,exceptions,13
lrm_quad,hold_slack_ns,0.007347
lrm_quad,max_delays_ns,1
lrm_quad,period_ns,1
lrm_quad,power_mw,30.8873
lrm_quad,setup_slack_ns,0.07732
lrm_quad,synth_cells,8941
lrm_quad,timed_endpoints,13154
lrm_quad,wire_length_um,46560.6
