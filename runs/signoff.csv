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
