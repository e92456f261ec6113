name,figure,value
lrm_quad,bench_degraded_words_per_cycle,0.9375
lrm_quad,bench_full_rate_words_per_cycle,1
lrm_quad,bench_lanes,16
lrm_quad,bench_reduced_rate_words_per_cycle,0.625
lrm_quad,cell_area_um2,1734.36
lrm_quad,core_area_um2,3731.9
lrm_quad,die_area_um2,4017.66
lrm_quad,excepted_endpoints,676
lrm_quad,exceptions,17
lrm_quad,hold_slack_ns,0.00806
lrm_quad,max_delays_ns,1
lrm_quad,period_ns,1
lrm_quad,power_mw,30.9903
lrm_quad,setup_slack_ns,0.023047
lrm_quad,synth_cells,9201
lrm_quad,timed_endpoints,13971
lrm_quad,wire_length_um,45725.4
salalah_lrm,bench_degraded_words_per_cycle,0.9375
salalah_lrm,bench_full_rate_words_per_cycle,1
salalah_lrm,bench_lanes,16
salalah_lrm,bench_reduced_rate_words_per_cycle,0.625
salalah_lrm,cell_area_um2,4321.44
salalah_lrm,core_area_um2,68845.4
salalah_lrm,degraded_throughput,1
salalah_lrm,die_area_um2,71955.4
salalah_lrm,excepted_endpoints,1398
salalah_lrm,exceptions,20
salalah_lrm,full_rate_throughput,1
salalah_lrm,hold_slack_ns,0.005457
salalah_lrm,max_delays_ns,1
salalah_lrm,period_ns,1
salalah_lrm,power_mw,194.892
salalah_lrm,reduced_rate_throughput,1
salalah_lrm,setup_slack_ns,0.085542
salalah_lrm,synth_cells,23005
salalah_lrm,timed_endpoints,38932
salalah_lrm,wire_length_um,558187
