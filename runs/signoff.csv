name,figure,value
olingo_sre,bench_cycles,12118
olingo_sre,bench_cycles_per_ue,1028
olingo_sre,cell_area_um2,12496.8
olingo_sre,core_area_um2,45396.3
olingo_sre,die_area_um2,46378.4
olingo_sre,excepted_endpoints,0
olingo_sre,exceptions,1
olingo_sre,hold_slack_ns,0.007823
olingo_sre,period_ns,0.714
olingo_sre,power_mw,164.452
olingo_sre,setup_slack_ns,0.01595
olingo_sre,synth_cells,76008
olingo_sre,timed_endpoints,72302
olingo_sre,wire_length_um,559406
