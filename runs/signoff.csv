name,figure,value
lsm_bank,bench_pair_reads_per_cycle,1
lsm_bank,cell_area_um2,131103
lsm_bank,core_area_um2,967162
lsm_bank,die_area_um2,999103
lsm_bank,excepted_endpoints,0
lsm_bank,exceptions,2
lsm_bank,hold_slack_ns,0.10845
lsm_bank,period_ns,8.7
lsm_bank,power_mw,7.17165
lsm_bank,setup_slack_ns,0.708401
lsm_bank,synth_cells,4782
lsm_bank,timed_endpoints,5734
lsm_bank,wire_length_um,607709
lsm_top,bench_pair_reads_per_cycle,1
lsm_top,cell_area_um2,162022
lsm_top,core_area_um2,1.25439e+06
lsm_top,die_area_um2,6.18924e+06
lsm_top,excepted_endpoints,6
lsm_top,exceptions,6
lsm_top,hold_slack_ns,0.135532
lsm_top,max_delays_ns,4.35
lsm_top,period_ns,8.7
lsm_top,power_mw,38.2124
lsm_top,setup_slack_ns,0.984749
lsm_top,synth_cells,5151
lsm_top,timed_endpoints,7331
lsm_top,wire_length_um,1.52954e+06
