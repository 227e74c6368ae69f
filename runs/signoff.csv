name,figure,value
chebec_nlm,bench_cycles_per_pixel,4.999
chebec_nlm,bench_latency_cycles,39
chebec_nlm,cell_area_um2,2.42655e+06
chebec_nlm,core_area_um2,4.8178e+06
chebec_nlm,die_area_um2,4.91238e+06
chebec_nlm,excepted_endpoints,6
chebec_nlm,exceptions,6
chebec_nlm,hold_slack_ns,0.10326
chebec_nlm,max_delays_ns,3
chebec_nlm,period_ns,6.25
chebec_nlm,power_mw,178.822
chebec_nlm,setup_slack_ns,0.316323
chebec_nlm,synth_cells,123580
chebec_nlm,timed_endpoints,71393
chebec_nlm,wire_length_um,7.94095e+06
chebec_nlm_180,bench_cycles_per_pixel,4.999
chebec_nlm_180,bench_latency_cycles,39
chebec_nlm_180,cell_area_um2,2.44308e+06
chebec_nlm_180,core_area_um2,4.8178e+06
chebec_nlm_180,die_area_um2,4.91238e+06
chebec_nlm_180,excepted_endpoints,6
chebec_nlm_180,exceptions,6
chebec_nlm_180,hold_slack_ns,0.102625
chebec_nlm_180,max_delays_ns,2.75
chebec_nlm_180,period_ns,5.555
chebec_nlm_180,power_mw,198.801
chebec_nlm_180,setup_slack_ns,0.137349
chebec_nlm_180,synth_cells,126567
chebec_nlm_180,timed_endpoints,71393
chebec_nlm_180,wire_length_um,8.04572e+06
chebec_nlm_bist,bench_cycles_per_pixel,4.999
chebec_nlm_bist,bench_latency_cycles,39
chebec_nlm_bist,bench_mbist_cycles,5129
chebec_nlm_bist,bench_selftest_from_ns,5534.38
chebec_nlm_bist,bench_selftest_to_ns,37590.6
chebec_nlm_bist,cell_area_um2,2.43032e+06
chebec_nlm_bist,core_area_um2,4.8178e+06
chebec_nlm_bist,die_area_um2,4.91238e+06
chebec_nlm_bist,excepted_endpoints,20
chebec_nlm_bist,exceptions,7
chebec_nlm_bist,hold_slack_ns,0.103028
chebec_nlm_bist,max_delays_ns,9.25
chebec_nlm_bist,period_ns,6.25
chebec_nlm_bist,power_mw,179.678
chebec_nlm_bist,setup_slack_ns,0.423023
chebec_nlm_bist,synth_cells,125449
chebec_nlm_bist,timed_endpoints,72979
chebec_nlm_bist,wire_length_um,8.54303e+06
chebec_nlm_frame_tlast,bench_cycles_per_pixel,4.999
chebec_nlm_frame_tlast,bench_latency_cycles,39
chebec_nlm_frame_tlast,cell_area_um2,2.42655e+06
chebec_nlm_frame_tlast,core_area_um2,4.8178e+06
chebec_nlm_frame_tlast,die_area_um2,4.91238e+06
chebec_nlm_frame_tlast,excepted_endpoints,6
chebec_nlm_frame_tlast,exceptions,6
chebec_nlm_frame_tlast,hold_slack_ns,0.103152
chebec_nlm_frame_tlast,max_delays_ns,3
chebec_nlm_frame_tlast,period_ns,6.25
chebec_nlm_frame_tlast,power_mw,178.822
chebec_nlm_frame_tlast,setup_slack_ns,0.316639
chebec_nlm_frame_tlast,synth_cells,123583
chebec_nlm_frame_tlast,timed_endpoints,71393
chebec_nlm_frame_tlast,wire_length_um,7.94121e+06
