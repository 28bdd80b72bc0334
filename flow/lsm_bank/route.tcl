# lsm_bank global and detailed routing

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/lsm_bank/settings.tcl

set ::clock_tree_built 1
load_stage_corners cts $repair_corners
set_dont_use $dont_use
set block [ord::get_db_block]

# Port diodes
# The partition's abstract has no antenna values, so the top's router cannot
# see the gates behind the input pins. A diode next to each input pin guards
# them, whatever wire the top brings.
set diode_master [[ord::get_db] findMaster $antenna_cell]
set core_bottom [[$block getCoreArea] yMin]
set diodes 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set inst [odb::dbInst_create $block $diode_master port_diode_$diodes]
  $inst setLocation [[$bterm getBBox] xMin] $core_bottom
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr diodes
}
puts "route: $diodes diodes at the input pins"
global_connect
detailed_placement
check_placement

# Global route
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -congestion_report_file [stage_path route].congestion.rpt \
  -guide_file [stage_path route].guide

# Repair on global routes
estimate_parasitics -global_routing
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental

# Antennas
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement

# Detailed route
detailed_route -output_drc [stage_path route].drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer

# Repair on extracted wires
# The wires are read as sign-off scales them for each corner, and slew, load
# and setup are repaired to margins.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef [stage_path route].spef
read_extracted [stage_path route].spef $repair_corners
global_route -start_incremental
repair_design -slew_margin $routed_slew_margin -cap_margin $routed_cap_margin
repair_timing -setup -setup_margin $routed_setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_design -slew_margin $routed_slew_margin -cap_margin $routed_cap_margin

# Slow SRAM inputs
# Repair leaves an SRAM input over its slew limit where the driver is weak and
# has no larger size (the merge's XOR gates come in one size). Such a net gets
# a buffer after its driver.
set slew_target [expr {$sram_input_slew * (1 - $routed_slew_margin / 100.0)}]
set slow_nets {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction == input"] {
  if {![get_property $pin is_clock] && [get_property $pin slew_max] > $slew_target} {
    dict set slow_nets [get_full_name [get_nets -of_objects $pin]] 1
  }
}
foreach net [dict keys $slow_nets] {
  insert_buffer -buffer_cell $sram_input_buffer -net $net -buffer_name sram_input_buffer -net_name sram_input_net
}
puts "route: [dict size $slow_nets] SRAM input nets buffered after their drivers"
detailed_placement
check_placement

# Decaps and fill
# Decaps go in before the last detailed route, which then keeps rule M1.b
# beside their Metal1.
filler_placement $row_fill_cells
global_connect
check_placement
global_route -end_incremental
detailed_route -output_drc [stage_path route].drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
check_antennas -report_file [stage_path route].antenna.rpt

save_stage route

# Timing on extracted wires
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef [stage_path route].spef
read_extracted [stage_path route].spef $repair_corners
report_stage "lsm_bank routed"
report_worst_slack -min
report_tns -min
report_sram_clock_advance $repair_corners
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > [stage_path route].setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > [stage_path route].hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > [stage_path route].electrical.rpt
