name,figure,value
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
