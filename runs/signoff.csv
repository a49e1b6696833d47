name,figure,value
mauke_fr,bench_block_rate_pct,100
mauke_fr,bench_max_block_latency,12
mauke_fr,bench_mixed_period_cycles,4
mauke_fr,bench_quad_rate_pct,100
mauke_fr,cell_area_um2,8685.16
mauke_fr,core_area_um2,132097
mauke_fr,die_area_um2,132526
mauke_fr,excepted_endpoints,0
mauke_fr,exceptions,4
mauke_fr,hold_slack_ns,-0.049616
mauke_fr,period_ns,0.8888
mauke_fr,power_mw,145.646
mauke_fr,setup_slack_ns,-0.104417
mauke_fr,synth_cells,38272
mauke_fr,timed_endpoints,76746
mauke_fr,wire_length_um,1.3223e+06
mauke_tile,cell_area_um2,3135.9
mauke_tile,core_area_um2,4994.99
mauke_tile,die_area_um2,5311.79
mauke_tile,excepted_endpoints,0
mauke_tile,exceptions,4
mauke_tile,hold_slack_ns,0.007691
mauke_tile,period_ns,0.8888
mauke_tile,power_mw,7.41732
mauke_tile,setup_slack_ns,0.008304
mauke_tile,synth_cells,21360
mauke_tile,timed_endpoints,8026
mauke_tile,wire_length_um,183748
