# lsm_bank placement, scan chains and views for the top

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/spares.tcl
source $::env(FLOW_DIR)/lsm_bank/settings.tcl

# Capture flops back into the channel
# The placer pulls a few capture flops towards the decoders in the band, away
# from the SRAM pins that they capture. A region that held them overflowed the
# channel's routing, so instead each one that lands outside the channel moves
# to its middle at its own x, and legalization puts it in a row there.
proc hold_capture_flops {} {
  global capture_pattern sram_halo
  set block [ord::get_db_block]
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend rows [list [[$inst getBBox] yMin] [[$inst getBBox] yMax]]
    }
  }
  set rows [lsort -integer -index 0 $rows]
  set low [expr {[lindex $rows 0 1] + [dbu $sram_halo]}]
  set high [expr {[lindex $rows end 0] - [dbu $sram_halo]}]
  set moved 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    foreach pattern $capture_pattern {
      if {[string match $pattern [$inst getName]]} {
        set box [$inst getBBox]
        if {[$box yMin] < $low || [$box yMax] > $high} {
          $inst setLocation [$box xMin] [expr {($low + $high) / 2}]
          incr moved
        }
        break
      }
    }
  }
  puts "place: $moved capture flops moved into the channel"
}

load_stage pdn
set_dont_use $dont_use
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

# Global placement
global_placement -timing_driven -density $place_density
hold_capture_flops

# Spare islands
# Placed and fixed before the chains are stitched, so that each spare flop
# joins the chain that passes it.
place_spare_islands $spare_pitch clk scan_en

# Scan chains
# Stitched by location after the first placement, then placed again.
set groups [order_scan_groups [scan_flops] $scan_chains $scan_band]
for {set i 0} {$i < $scan_chains} {incr i} {
  set last [connect_chain [port_net "scan_in\[$i\]"] [lindex $groups $i]]
  drive_port "scan_out\[$i\]" $last
}
report_chains $groups
global_connect
global_placement -incremental -timing_driven -density $place_density
hold_capture_flops

# Repair and legalization
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_stage "lsm_bank placed"
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > [stage_path place].setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > [stage_path place].electrical.rpt
report_ir_drop

save_stage place
write_verilog [stage_path place].v

# Views for the top
# The timing view is a stand-in from ideal clocks until the routed views exist.
file mkdir $::env(STAGE_DIR)/abstract
write_abstract_lef -bloat_occupied_layers $::env(STAGE_DIR)/abstract/lsm_bank.lef
write_timing_model $::env(STAGE_DIR)/abstract/lsm_bank.lib
