name,figure,value
baq_part,bench_ahb_max_wait,13
baq_part,bench_cycles,43826
baq_part,bench_lost_samples,0
baq_part,bench_missed_bursts,0
baq_part,cell_area_um2,569065
baq_part,core_area_um2,1.60619e+06
baq_part,die_area_um2,1.64602e+06
baq_part,excepted_endpoints,6
baq_part,exceptions,7
baq_part,hold_slack_ns,0.074243
baq_part,max_delays_ns,8.7
baq_part,period_ns,8.7
baq_part,power_mw,26.8885
baq_part,setup_slack_ns,0.873923
baq_part,synth_cells,22059
baq_part,timed_endpoints,28304
baq_part,wire_length_um,1.61079e+06
baq_part_spares,bench_ahb_max_wait,13
baq_part_spares,bench_cycles,43826
baq_part_spares,bench_lost_samples,0
baq_part_spares,bench_missed_bursts,0
baq_part_spares,cell_area_um2,573864
baq_part_spares,core_area_um2,1.60619e+06
baq_part_spares,die_area_um2,1.64602e+06
baq_part_spares,excepted_endpoints,6
baq_part_spares,exceptions,7
baq_part_spares,hold_slack_ns,0.074243
baq_part_spares,max_delays_ns,8.7
baq_part_spares,period_ns,8.7
baq_part_spares,power_mw,26.8905
baq_part_spares,setup_slack_ns,0.873898
baq_part_spares,synth_cells,22059
baq_part_spares,timed_endpoints,28304
baq_part_spares,wire_length_um,1.61456e+06
baq_part_v2,bench_ahb_max_wait,13
baq_part_v2,bench_cycles,43826
baq_part_v2,bench_lost_samples,0
baq_part_v2,bench_missed_bursts,0
baq_part_v2,cell_area_um2,556580
baq_part_v2,core_area_um2,1.60619e+06
baq_part_v2,die_area_um2,1.64602e+06
baq_part_v2,excepted_endpoints,6
baq_part_v2,exceptions,7
baq_part_v2,hold_slack_ns,0.053383
baq_part_v2,max_delays_ns,8.7
baq_part_v2,period_ns,8.7
baq_part_v2,power_mw,24.3851
baq_part_v2,setup_slack_ns,0.912551
baq_part_v2,synth_cells,22059
baq_part_v2,timed_endpoints,28304
baq_part_v2,wire_length_um,1.62065e+06
baq_part_v3,bench_ahb_max_wait,13
baq_part_v3,bench_cycles,43826
baq_part_v3,bench_lost_samples,0
baq_part_v3,bench_missed_bursts,0
baq_part_v3,cell_area_um2,571509
baq_part_v3,core_area_um2,1.60619e+06
baq_part_v3,die_area_um2,1.64602e+06
baq_part_v3,excepted_endpoints,6
baq_part_v3,exceptions,7
baq_part_v3,hold_slack_ns,0.062274
baq_part_v3,max_delays_ns,8.7
baq_part_v3,period_ns,8.7
baq_part_v3,power_mw,17.9217
baq_part_v3,setup_slack_ns,0.608875
baq_part_v3,synth_cells,22693
baq_part_v3,timed_endpoints,28444
baq_part_v3,wire_length_um,1.6984e+06
baq_top,bench_ahb_max_wait,13
baq_top,bench_cycles,43826
baq_top,bench_lost_samples,0
baq_top,bench_missed_bursts,0
baq_top,cell_area_um2,475814
baq_top,core_area_um2,8.24832e+06
baq_top,die_area_um2,8.27531e+06
baq_top,excepted_endpoints,280
baq_top,exceptions,16
baq_top,hold_slack_ns,0.09358
baq_top,max_delays_ns,28.7
baq_top,period_ns,8.7
baq_top,power_mw,118.115
baq_top,setup_slack_ns,0.735914
baq_top,synth_cells,13361
baq_top,timed_endpoints,23374
baq_top,wire_length_um,1.95552e+06
baq_top_eco1,bench_ahb_max_wait,13
baq_top_eco1,bench_cycles,43826
baq_top_eco1,bench_lost_samples,0
baq_top_eco1,bench_missed_bursts,0
baq_top_eco1,cell_area_um2,475845
baq_top_eco1,core_area_um2,8.24832e+06
baq_top_eco1,die_area_um2,8.27531e+06
baq_top_eco1,excepted_endpoints,280
baq_top_eco1,exceptions,16
baq_top_eco1,hold_slack_ns,0.09358
baq_top_eco1,max_delays_ns,28.7
baq_top_eco1,period_ns,8.7
baq_top_eco1,power_mw,118.116
baq_top_eco1,setup_slack_ns,0.735914
baq_top_eco1,synth_cells,13336
baq_top_eco1,timed_endpoints,23374
baq_top_eco1,wire_length_um,1.9581e+06
baq_top_spares,bench_ahb_max_wait,13
baq_top_spares,bench_cycles,43826
baq_top_spares,bench_lost_samples,0
baq_top_spares,bench_missed_bursts,0
baq_top_spares,cell_area_um2,482939
baq_top_spares,core_area_um2,8.24832e+06
baq_top_spares,die_area_um2,8.27531e+06
baq_top_spares,excepted_endpoints,280
baq_top_spares,exceptions,16
baq_top_spares,hold_slack_ns,0.093601
baq_top_spares,max_delays_ns,28.7
baq_top_spares,period_ns,8.7
baq_top_spares,power_mw,118.125
baq_top_spares,setup_slack_ns,0.735921
baq_top_spares,synth_cells,13336
baq_top_spares,timed_endpoints,23374
baq_top_spares,wire_length_um,1.96301e+06
baq_top_v2,bench_ahb_max_wait,13
baq_top_v2,bench_cycles,43826
baq_top_v2,bench_lost_samples,0
baq_top_v2,bench_missed_bursts,0
baq_top_v2,cell_area_um2,441215
baq_top_v2,core_area_um2,8.24832e+06
baq_top_v2,die_area_um2,8.27531e+06
baq_top_v2,excepted_endpoints,280
baq_top_v2,exceptions,16
baq_top_v2,hold_slack_ns,0.08299
baq_top_v2,max_delays_ns,28.7
baq_top_v2,period_ns,8.7
baq_top_v2,power_mw,106.194
baq_top_v2,setup_slack_ns,1.13467
baq_top_v2,synth_cells,13330
baq_top_v2,timed_endpoints,23248
baq_top_v2,wire_length_um,1.90948e+06
baq_top_v3,bench_ahb_max_wait,13
baq_top_v3,bench_cycles,43826
baq_top_v3,bench_lost_samples,0
baq_top_v3,bench_missed_bursts,0
baq_top_v3,cell_area_um2,439375
baq_top_v3,core_area_um2,8.24832e+06
baq_top_v3,die_area_um2,8.27531e+06
baq_top_v3,excepted_endpoints,280
baq_top_v3,exceptions,16
baq_top_v3,hold_slack_ns,0.027329
baq_top_v3,max_delays_ns,28.7
baq_top_v3,period_ns,8.7
baq_top_v3,power_mw,80.2255
baq_top_v3,setup_slack_ns,1.21795
baq_top_v3,synth_cells,13336
baq_top_v3,timed_endpoints,23374
baq_top_v3,wire_length_um,1.88978e+06
