# lsm_top functional ECO, final database, checks and timing

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/lsm_top/settings.tcl

set ::clock_tree_built 1
read_layouts
read_def $::env(ECO_DIR)/final/lsm_top.def
read_corner_timing $repair_corners
read_sdc $::env(SDC)
set_fitted_wire_values

# Final checks
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
check_antennas -report_file [stage_path final].antenna.rpt
drt::check_drc -output_file [stage_path final].drc.rpt

write_db [stage_path final].odb
write_verilog [stage_path final].v

# Timing on extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef [stage_path final].spef
read_extracted [stage_path final].spef $repair_corners
report_stage "lsm_top ECO final"
report_worst_slack -min
report_tns -min
report_partition_clocks $repair_corners
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > [stage_path final].setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > [stage_path final].hold.rpt

# Paths through the ECO's own cells: new cells, or the spares taken
set file [open $::env(ECO_DIR)/edit/lsm_top.cells]
set eco_cells [split [string trim [read $file]] \n]
close $file
if {[llength $eco_cells] > 0} {
  set eco_outputs [get_pins -of_objects [get_cells $eco_cells] -filter "direction == output"]
  report_checks -path_delay max -through $eco_outputs -format full_clock_expanded > [stage_path final].eco_setup.rpt
  report_checks -path_delay min -through $eco_outputs -format full_clock_expanded > [stage_path final].eco_hold.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > [stage_path final].electrical.rpt
