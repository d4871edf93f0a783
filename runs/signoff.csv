name,figure,value
roc_chip,bench_frame_cycles,24597
roc_chip,bench_full_load_from_ns,253651
roc_chip,bench_full_load_to_ns,743453
roc_chip,bench_idle_from_ns,24488
roc_chip,bench_idle_to_ns,64252
roc_chip,bench_partial_from_ns,104512
roc_chip,bench_partial_to_ns,601562
roc_chip,cell_area_um2,893467
roc_chip,core_area_um2,7.57262e+06
roc_chip,die_area_um2,1.21104e+07
roc_chip,excepted_endpoints,800
roc_chip,exceptions,12
roc_chip,hold_slack_ns,0.085955
roc_chip,max_delays_ns,29.124
roc_chip,period_ns,9.708
roc_chip,power_mw,45.2622
roc_chip,setup_slack_ns,0.104148
roc_chip,synth_cells,34777
roc_chip,timed_endpoints,60230
roc_chip,wire_length_um,3.91004e+06
roc_chip-eco,bench_frame_cycles,24597
roc_chip-eco,bench_full_load_from_ns,253651
roc_chip-eco,bench_full_load_to_ns,743453
roc_chip-eco,bench_idle_from_ns,24488
roc_chip-eco,bench_idle_to_ns,64252
roc_chip-eco,bench_partial_from_ns,104512
roc_chip-eco,bench_partial_to_ns,601562
roc_chip-eco,cell_area_um2,904257
roc_chip-eco,core_area_um2,7.57262e+06
roc_chip-eco,die_area_um2,1.21104e+07
roc_chip-eco,excepted_endpoints,816
roc_chip-eco,exceptions,12
roc_chip-eco,hold_slack_ns,0.100492
roc_chip-eco,max_delays_ns,29.124
roc_chip-eco,period_ns,9.708
roc_chip-eco,power_mw,44.966
roc_chip-eco,setup_slack_ns,0.381706
roc_chip-eco,synth_cells,35998
roc_chip-eco,timed_endpoints,59702
roc_chip-eco,wire_length_um,4.03502e+06
