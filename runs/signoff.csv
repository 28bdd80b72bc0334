name,figure,value
lsm_bank,bench_full_write_end_ns,14459.4
lsm_bank,bench_full_write_start_ns,208.8
lsm_bank,bench_half_write_end_ns,38610.6
lsm_bank,bench_half_write_start_ns,24360
lsm_bank,bench_pair_reads_per_cycle,1
lsm_bank,bench_read_end_ns,23846.7
lsm_bank,bench_read_start_ns,14937.9
lsm_bank,cell_area_um2,298178
lsm_bank,core_area_um2,1.23295e+06
lsm_bank,die_area_um2,1.26897e+06
lsm_bank,excepted_endpoints,0
lsm_bank,exceptions,2
lsm_bank,hold_slack_ns,0.07433
lsm_bank,period_ns,8.7
lsm_bank,power_mw,16.8355
lsm_bank,setup_slack_ns,0.352232
lsm_bank,synth_cells,8438
lsm_bank,timed_endpoints,13362
lsm_bank,wire_length_um,1.33456e+06
lsm_top,bench_full_write_end_ns,14459.4
lsm_top,bench_full_write_start_ns,208.8
lsm_top,bench_half_write_end_ns,38610.6
lsm_top,bench_half_write_start_ns,24360
lsm_top,bench_pair_reads_per_cycle,1
lsm_top,bench_read_end_ns,23846.7
lsm_top,bench_read_start_ns,14937.9
lsm_top,cell_area_um2,188828
lsm_top,core_area_um2,903299
lsm_top,die_area_um2,6.08733e+06
lsm_top,excepted_endpoints,6
lsm_top,exceptions,6
lsm_top,hold_slack_ns,0.120628
lsm_top,max_delays_ns,4.35
lsm_top,period_ns,8.7
lsm_top,power_mw,78.9987
lsm_top,setup_slack_ns,0.816501
lsm_top,synth_cells,5276
lsm_top,timed_endpoints,7446
lsm_top,wire_length_um,1.64446e+06
lsm_top_metal,bench_full_write_end_ns,14459.4
lsm_top_metal,bench_full_write_start_ns,208.8
lsm_top_metal,bench_half_write_end_ns,38610.6
lsm_top_metal,bench_half_write_start_ns,24360
lsm_top_metal,bench_pair_reads_per_cycle,1
lsm_top_metal,bench_read_end_ns,23846.7
lsm_top_metal,bench_read_start_ns,14937.9
lsm_top_metal,cell_area_um2,188828
lsm_top_metal,core_area_um2,903299
lsm_top_metal,die_area_um2,6.08733e+06
lsm_top_metal,excepted_endpoints,6
lsm_top_metal,exceptions,6
lsm_top_metal,hold_slack_ns,0.120747
lsm_top_metal,max_delays_ns,4.35
lsm_top_metal,period_ns,8.7
lsm_top_metal,power_mw,81.6612
lsm_top_metal,setup_slack_ns,0.829306
lsm_top_metal,synth_cells,5259
lsm_top_metal,timed_endpoints,7446
lsm_top_metal,wire_length_um,1.64517e+06
