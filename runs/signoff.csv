name,figure,value
chebec_nlm,bench_cycles_per_pixel,4.999
chebec_nlm,bench_latency_cycles,39
chebec_nlm,bench_mbist_cycles,5129
chebec_nlm,bench_selftest_from_ns,5534.38
chebec_nlm,bench_selftest_to_ns,37590.6
chebec_nlm,cell_area_um2,2.42984e+06
chebec_nlm,core_area_um2,4.8178e+06
chebec_nlm,die_area_um2,4.91238e+06
chebec_nlm,excepted_endpoints,20
chebec_nlm,exceptions,7
chebec_nlm,hold_slack_ns,0.103612
chebec_nlm,max_delays_ns,9.25
chebec_nlm,period_ns,6.25
chebec_nlm,power_mw,179.983
chebec_nlm,setup_slack_ns,0.487591
chebec_nlm,synth_cells,125525
chebec_nlm,timed_endpoints,72989
chebec_nlm,wire_length_um,8.50595e+06
