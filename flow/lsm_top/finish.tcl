# lsm_top final checks, final DEF and netlist

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/lsm_top/settings.tcl

set ::clock_tree_built 1
load_stage_corners route $repair_corners

# Final checks
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
check_antennas -report_file [stage_path final].antenna.rpt
drt::check_drc -output_file [stage_path final].drc.rpt
report_ir_drop

save_stage final
write_verilog [stage_path final].v

# Timing on extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef [stage_path final].spef
read_extracted [stage_path final].spef $repair_corners
report_stage "lsm_top final"
report_worst_slack -min
report_tns -min
report_partition_clocks $repair_corners
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > [stage_path final].setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > [stage_path final].hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > [stage_path final].electrical.rpt
