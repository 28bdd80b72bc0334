# lsm_top global and detailed routing

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/lsm_top/settings.tcl

set ::clock_tree_built 1
load_stage_corners cts $repair_corners
set_dont_use $dont_use
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $antenna_cell]

# Partition diodes
# The partition's abstract has no antenna values, so the router sees neither
# the gates behind a partition input nor the driver behind a partition
# output. A diode goes beside each partition input pin and beside each gate
# that a partition output drives.
set spine_bottom Inf
set spine_top -Inf
foreach row [$block getRows] {
  set box [$row getBBox]
  set spine_bottom [expr {min($spine_bottom, [$box yMin])}]
  set spine_top [expr {max($spine_top, [$box yMax])}]
}
set row_height [[core_site] getHeight]

proc add_diode {net x y} {
  global block diode_master diodes
  set inst [odb::dbInst_create $block $diode_master partition_diode_$diodes]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr diodes
}

set diodes 0
set input_diodes 0
foreach partition [$block getInsts] {
  if {![[$partition getMaster] isBlock]} {
    continue
  }
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      set y [expr {min(max([$box yMin], $spine_bottom), $spine_top - $row_height)}]
      add_diode $net [$box xMin] $y
      incr input_diodes
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set gate [$load getInst]
        if {[$load isInputSignal] && ![[$gate getMaster] isBlock]} {
          set box [$gate getBBox]
          add_diode $net [$box xMin] [$box yMin]
        }
      }
    }
  }
}
puts "route: $diodes diodes, $input_diodes at partition inputs and [expr {$diodes - $input_diodes}] at gates driven by partition outputs"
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
# Sign-off extracts the slow corner with 12% more capacitance than these
# rules give, so slew, load and setup are repaired to margins.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef [stage_path route].spef
read_extracted [stage_path route].spef $repair_corners
global_route -start_incremental
set_max_transition $routed_max_slew [current_design]
repair_design -slew_margin $routed_slew_margin -cap_margin $routed_cap_margin
repair_timing -setup -setup_margin $routed_setup_margin
repair_timing -hold -hold_margin $hold_margin

# Port buffers again
# Timing repair can hang logic straight on an input port beside the port's own
# buffer. Such a port gets a new buffer, which takes every load of the port.
set rebuffered 0
foreach port [get_ports -filter "direction == input"] {
  set net [get_nets -quiet -of_objects $port]
  if {$net eq "" || [get_property $port is_clock]} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [get_property [get_cells -of_objects $loads] ref_name]]} {
    continue
  }
  insert_buffer -buffer_cell $port_buffer -net [get_full_name $net] -buffer_name port_buffer -net_name port_net
  incr rebuffered
}
puts "route: $rebuffered input ports buffered again"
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
report_stage "lsm_top routed"
report_worst_slack -min
report_tns -min
report_partition_clocks $repair_corners
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > [stage_path route].setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > [stage_path route].hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > [stage_path route].electrical.rpt
