name,figure,value
lsm_bank,bench_pair_reads_per_cycle,1
lsm_bank,cell_area_um2,288419
lsm_bank,core_area_um2,1.23295e+06
lsm_bank,die_area_um2,1.26897e+06
lsm_bank,excepted_endpoints,0
lsm_bank,exceptions,2
lsm_bank,hold_slack_ns,0.095437
lsm_bank,period_ns,8.7
lsm_bank,power_mw,8.27942
lsm_bank,setup_slack_ns,0.457682
lsm_bank,synth_cells,8438
lsm_bank,timed_endpoints,13270
lsm_bank,wire_length_um,1.284e+06
lsm_top,bench_pair_reads_per_cycle,1
lsm_top,cell_area_um2,164225
lsm_top,core_area_um2,903299
lsm_top,die_area_um2,6.08733e+06
lsm_top,excepted_endpoints,6
lsm_top,exceptions,6
lsm_top,hold_slack_ns,0.125409
lsm_top,max_delays_ns,4.35
lsm_top,period_ns,8.7
lsm_top,power_mw,42.7039
lsm_top,setup_slack_ns,0.692008
lsm_top,synth_cells,5182
lsm_top,timed_endpoints,7331
lsm_top,wire_length_um,1.58857e+06
lsm_top_eco,bench_pair_reads_per_cycle,1
lsm_top_eco,cell_area_um2,164495
lsm_top_eco,core_area_um2,903299
lsm_top_eco,die_area_um2,6.08733e+06
lsm_top_eco,excepted_endpoints,6
lsm_top_eco,exceptions,6
lsm_top_eco,hold_slack_ns,0.125255
lsm_top_eco,max_delays_ns,4.35
lsm_top_eco,period_ns,8.7
lsm_top_eco,power_mw,42.7034
lsm_top_eco,setup_slack_ns,0.704429
lsm_top_eco,synth_cells,5181
lsm_top_eco,timed_endpoints,7331
lsm_top_eco,wire_length_um,1.59867e+06
lsm_top_metal,bench_pair_reads_per_cycle,1
lsm_top_metal,cell_area_um2,171998
lsm_top_metal,core_area_um2,903299
lsm_top_metal,die_area_um2,6.08733e+06
lsm_top_metal,excepted_endpoints,6
lsm_top_metal,exceptions,6
lsm_top_metal,hold_slack_ns,0.114766
lsm_top_metal,max_delays_ns,4.35
lsm_top_metal,period_ns,8.7
lsm_top_metal,power_mw,45.9361
lsm_top_metal,setup_slack_ns,0.149051
lsm_top_metal,synth_cells,5211
lsm_top_metal,timed_endpoints,7412
lsm_top_metal,wire_length_um,1.68313e+06
