name,figure,value
olingo_sre,bench_cycles,12119
olingo_sre,bench_cycles_per_ue,1028
olingo_sre,cell_area_um2,11532.3
olingo_sre,core_area_um2,44103.9
olingo_sre,die_area_um2,45072
olingo_sre,die_aspect,2
olingo_sre,excepted_endpoints,0
olingo_sre,exceptions,1
olingo_sre,hold_slack_ns,0.006028
olingo_sre,period_ns,0.714
olingo_sre,power_mw,152.7
olingo_sre,power_outside_macros_mw,52.8091
olingo_sre,setup_slack_ns,0.055933
olingo_sre,synth_cells,64710
olingo_sre,timed_endpoints,75106
olingo_sre,wire_length_um,509768
olingo_sre_1g5,bench_cycles,12119
olingo_sre_1g5,bench_cycles_per_ue,1028
olingo_sre_1g5,cell_area_um2,11532.3
olingo_sre_1g5,core_area_um2,44103.9
olingo_sre_1g5,die_area_um2,45072
olingo_sre_1g5,die_aspect,2
olingo_sre_1g5,excepted_endpoints,0
olingo_sre_1g5,exceptions,1
olingo_sre_1g5,hold_slack_ns,0.006028
olingo_sre_1g5,period_ns,0.666
olingo_sre_1g5,power_mw,163.547
olingo_sre_1g5,power_outside_macros_mw,56.5988
olingo_sre_1g5,setup_slack_ns,0.007933
olingo_sre_1g5,synth_cells,64710
olingo_sre_1g5,timed_endpoints,75106
olingo_sre_1g5,wire_length_um,509768
olingo_sre_m64,bench_cycles,12119
olingo_sre_m64,bench_cycles_per_ue,1028
olingo_sre_m64,cell_area_um2,11645.4
olingo_sre_m64,core_area_um2,44103.9
olingo_sre_m64,die_area_um2,45072
olingo_sre_m64,die_aspect,2
olingo_sre_m64,excepted_endpoints,0
olingo_sre_m64,exceptions,1
olingo_sre_m64,hold_slack_ns,0.007583
olingo_sre_m64,period_ns,0.714
olingo_sre_m64,power_mw,188.523
olingo_sre_m64,power_outside_macros_mw,53.4259
olingo_sre_m64,setup_slack_ns,0.055687
olingo_sre_m64,synth_cells,65264
olingo_sre_m64,timed_endpoints,75266
olingo_sre_m64,wire_length_um,505425
olingo_sre_sq,bench_cycles,12119
olingo_sre_sq,bench_cycles_per_ue,1028
olingo_sre_sq,cell_area_um2,11350.4
olingo_sre_sq,core_area_um2,44352.4
olingo_sre_sq,die_area_um2,45266.8
olingo_sre_sq,die_aspect,1
olingo_sre_sq,excepted_endpoints,0
olingo_sre_sq,exceptions,1
olingo_sre_sq,hold_slack_ns,0.007241
olingo_sre_sq,period_ns,0.714
olingo_sre_sq,power_mw,149.741
olingo_sre_sq,power_outside_macros_mw,49.8377
olingo_sre_sq,setup_slack_ns,0.024328
olingo_sre_sq,synth_cells,64710
olingo_sre_sq,timed_endpoints,75103
olingo_sre_sq,wire_length_um,468435
