# lsm_bank clock tree, early SRAM clock and timing repair

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/lsm_bank/settings.tcl

load_stage_corners place $repair_corners
set_dont_use $dont_use
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# Port buffers
# Every switching port gets a buffer of its own. scan_en, held by case
# analysis, keeps the buffer tree that repair gave it at placement.
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
detailed_placement

# SRAM clock pins
# They come off the clock net while the tree is built, so that the tree is
# balanced for the flops alone, and go back on an early branch after it.
set sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend sram_clock_pins [list [$iterm getInst] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $sram_clock_pins] SRAM clock pins taken off [$clock_net getName]"

# Flop tree
# Liberty's fanout limit of 8 binds clock nets too, so leaf clusters stay at 8.
clock_tree_synthesis -sink_clustering_size $cts_cluster_size

# Each cell goes in right behind the clock port, ahead of the tree's root.
foreach cell $flop_clock_delay_cells {
  insert_buffer -buffer_cell $cell -net [$clock_net getName] \
    -buffer_name flop_clock_delay -net_name flop_clock_delay
}

# Early SRAM branch
foreach pin $sram_clock_pins {
  lassign $pin inst name
  [$inst findITerm $name] connect $clock_net
}
set sram_pins [lmap pin $sram_clock_pins {get_pins [[lindex $pin 0] getName]/[lindex $pin 1]}]
insert_buffer -buffer_cell $sram_clock_buffer -load_pins $sram_pins \
  -buffer_name sram_clock -net_name sram_clock
detailed_placement

# Insertion delay and advance
estimate_parasitics -placement
set advance [dict get [report_sram_clock_advance $repair_corners] slow]
if {abs($advance - $sram_clock_advance) > $sram_clock_tolerance} {
  error [format "cts: the SRAMs are clocked %.3f ns ahead at the slow corner, %.1f ns is planned" \
    $advance $sram_clock_advance]
}

# Timing against the built tree
# The port budgets count from the flops' mean clock arrival, which exists
# only now, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage "lsm_bank clock tree"
report_worst_slack -min
report_tns -min
report_sram_clock_advance $repair_corners
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > [stage_path cts].setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > [stage_path cts].hold.rpt

# Scan enable tree
# Repair buffered scan_en at placement. Its nets are walked here, so that a
# missing tree or a net over the fanout limit shows in the log.
lassign [buffer_tree [[$block findBTerm scan_en] getNet]] nets depth fanout
puts "cts: scan_en tree of $nets nets, $depth levels, largest fanout $fanout"

save_stage cts
