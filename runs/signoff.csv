name,figure,value
olingo_sre,bench_cycles,12118
olingo_sre,bench_cycles_per_ue,1028
olingo_sre,cell_area_um2,11367.6
olingo_sre,core_area_um2,44103.9
olingo_sre,die_area_um2,45072
olingo_sre,excepted_endpoints,0
olingo_sre,exceptions,1
olingo_sre,hold_slack_ns,0.012481
olingo_sre,period_ns,0.714
olingo_sre,power_mw,149.987
olingo_sre,power_outside_macros_mw,50.0914
olingo_sre,setup_slack_ns,0.025968
olingo_sre,synth_cells,64405
olingo_sre,timed_endpoints,72491
olingo_sre,wire_length_um,510742
