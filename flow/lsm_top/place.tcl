# lsm_top placement and scan chains

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/spares.tcl
source $::env(FLOW_DIR)/lsm_top/settings.tcl

load_stage pdn
set_dont_use $dont_use
keep_tie_pairs $revision_tie_name $revision_bits
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

# Global placement
global_placement -timing_driven -density $place_density

# Spare islands
# Placed and fixed before the chains are stitched, so that each spare flop
# joins the chain that passes it.
place_spare_islands $spare_pitch clk scan_en

# Scan chains
# Each top chain runs through its share of the top's flops, then a lockup
# latch, then two chains of one partition. The latch is open while clk is
# low, so the partition's first flop cannot take the top's data in the
# same edge even though its clock arrives later.
set db [ord::get_db]
set block [ord::get_db_block]
set clock_net [port_net clk]
set groups [order_scan_groups [scan_flops] $scan_chains $scan_band]
set chains_per_top [expr {4 * $partition_chains / $scan_chains}]
for {set i 0} {$i < $scan_chains} {incr i} {
  set net [connect_chain [port_net "scan_in\[$i\]"] [lindex $groups $i]]

  set first [expr {$i * $chains_per_top}]
  set bank [$block findInst "u_bank[expr {$first / $partition_chains}]"]
  set bank_pin [$bank findITerm "scan_in\[[expr {$first % $partition_chains}]\]"]
  lassign [list [[$bank_pin getBBox] xMin] [[$bank_pin getBBox] yMin]] x y

  set latch [odb::dbInst_create $block [$db findMaster $lockup_latch] "scan_lockup_$i"]
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] "scan_lockup_$i.tie"]
  foreach inst [list $latch $tie] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  [$latch findITerm D] connect $net
  [$latch findITerm GATE_N] connect $clock_net
  [$latch findITerm RESET_B] connect [output_net $tie L_HI]
  set net [output_net $latch Q]

  for {set j $first} {$j < $first + $chains_per_top} {incr j} {
    set bank [$block findInst "u_bank[expr {$j / $partition_chains}]"]
    set chain [expr {$j % $partition_chains}]
    drive_pin [$bank findITerm "scan_in\[$chain\]"] $net
    set net [output_net $bank "scan_out\[$chain\]"]
  }
  drive_port "scan_out\[$i\]" $net
  puts "scan: chain $i has [llength [lindex $groups $i]] top flops, then partition chains $first to [expr {$first + $chains_per_top - 1}]"
}
global_connect
global_placement -incremental -timing_driven -density $place_density

# Repair and legalization
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
place_tie_pairs $revision_tie_name $revision_register_name $revision_bits
check_placement -verbose

estimate_parasitics -placement
report_stage "lsm_top placed"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > [stage_path place].setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > [stage_path place].electrical.rpt
report_ir_drop

save_stage place
write_verilog [stage_path place].v
