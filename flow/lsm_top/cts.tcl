# lsm_top clock trunk, tree, partition branches and timing repair

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/lsm_top/settings.tcl

load_stage_corners place $repair_corners
set_dont_use $dont_use
set block [ord::get_db_block]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]

# Port buffers
# buffer_ports leaves scan_en alone, since case analysis holds it. It keeps
# the buffer tree that repair gave it at placement.
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
detailed_placement

# Partition clock pins
# They come off the clock net while the trunk and the top's tree are built,
# and go back on branches of their own after it.
set partition_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend partition_clock_pins $iterm
    $iterm disconnect
  }
}
puts "cts: [llength $partition_clock_pins] partition clock pins taken off [$clock_net getName]"

# Spine
# The spine holds every row of the top.
set spine_bottom Inf
set spine_top -Inf
foreach row [$block getRows] {
  set box [$row getBBox]
  set spine_bottom [expr {min($spine_bottom, [microns [$box yMin]])}]
  set spine_top [expr {max($spine_top, [microns [$box yMax]])}]
}
set spine_y [expr {($spine_bottom + $spine_top) / 2}]
set port_x [microns [[$clock_port getBBox] xMax]]
set tap_x [expr {[microns [[$block getDieArea] xMax]] / 2}]

# Trunk
# Each buffer goes in right behind the last, further east, so the top's
# clock sinks end up on the net of the buffer at the middle of the die.
set steps [expr {int(ceil(($tap_x - $port_x) / $trunk_pitch))}]
set held {}
set net $clock_net
for {set i 1} {$i <= $steps} {incr i} {
  set x [expr {$port_x + $i * ($tap_x - $port_x) / $steps}]
  set buffer [insert_buffer -buffer_cell $trunk_buffer -net [$net getName] -location [list $x $spine_y] \
    -buffer_name clock_trunk -net_name clock_trunk]
  lappend held $buffer
  set net [[[$block findInst [get_full_name $buffer]] getFirstOutput] getNet]
}
set tap_net $net
puts "cts: trunk of $steps $trunk_buffer from x [format %.1f $port_x] to [format %.1f $tap_x] um, tap [$tap_net getName]"

# The tree builder would take the trunk apart.
foreach buffer $held {
  set_dont_touch $buffer
}

# Top tree
# Liberty's fanout limit of 8 binds clock nets too, so leaf clusters stay at 8.
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew

# Partition branches
# One branch for each pair of partitions that face each other across the
# spine, from the tap to a buffer between their clock pins.
set pairs [dict create]
foreach iterm $partition_clock_pins {
  dict lappend pairs [expr {round([microns [[$iterm getBBox] xMin]])}] $iterm
}
set branch_heads {}
dict for {x iterms} $pairs {
  set loads {}
  foreach iterm $iterms {
    $iterm connect $tap_net
    lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  set steps [expr {max(1, int(ceil(abs($tap_x - $x) / $trunk_pitch)))}]
  for {set i 0} {$i < $steps} {incr i} {
    set buffer_x [expr {$x + $i * ($tap_x - $x) / $steps}]
    set buffer [insert_buffer -buffer_cell $trunk_buffer -load_pins $loads -location [list $buffer_x $spine_y] \
      -buffer_name partition_clock -net_name partition_clock]
    lappend held $buffer
    set loads [get_pins [get_full_name $buffer]/A]
  }
  lappend branch_heads $loads
  puts "cts: branch of $steps $trunk_buffer from the tap to [join [lmap iterm $iterms {[$iterm getInst] getName}] { and }] at x $x um"
}

# Balance
# The partitions' flops are clocked by their own trees after the clock pin.
# Cells go ahead of the top's tree, or at the head of both branches, until
# the top's flops and the partitions' flops meet within the tolerance.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
set delay_cells 0
while 1 {
  lassign [flop_clock_arrivals slow] top_mean
  set gap [expr {[mean_partition_flop_arrival slow] - $top_mean}]
  puts [format "cts: partition flops %.3f ns after the top's flops at slow" $gap]
  if {abs($gap) <= $clock_balance_tolerance} {
    break
  }
  if {[incr delay_cells] > 20} {
    error "cts: the clocks are still [format %.3f $gap] ns apart after 20 delay cells"
  }
  if {$gap > 0} {
    set loads {}
    foreach iterm [$tap_net getITerms] {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {[$iterm isInputSignal] && [get_full_name $pin] ni [lmap head $branch_heads {get_full_name $head}]} {
        lappend loads $pin
      }
    }
    lappend held [insert_buffer -buffer_cell $clock_delay_cell -load_pins $loads -location [list $tap_x $spine_y] \
      -buffer_name top_clock_delay -net_name top_clock_delay]
  } else {
    set heads {}
    foreach head $branch_heads {
      set buffer [insert_buffer -buffer_cell $clock_delay_cell -load_pins $head -location [list $tap_x $spine_y] \
        -buffer_name partition_clock_delay -net_name partition_clock_delay]
      lappend held $buffer
      lappend heads [get_pins [get_full_name $buffer]/A]
    }
    set branch_heads $heads
  }
  estimate_parasitics -placement
}
foreach buffer $held {
  set_dont_touch $buffer
}
detailed_placement

# Timing against the built tree
# The port budgets count from the flops' mean clock arrival, so the
# constraints are read again now that the tree is complete.
read_sdc $::env(SDC)
estimate_parasitics -placement
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage "lsm_top clock tree"
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > [stage_path cts].setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > [stage_path cts].hold.rpt

# Insertion delay
set latest [dict get [report_partition_clocks $repair_corners] slow]
if {$latest > $clock_latency_limit} {
  error [format "cts: the clock reaches a register %.3f ns after the clock pin at slow, %.1f ns at most" \
    $latest $clock_latency_limit]
}

# Scan enable tree
lassign [buffer_tree [[$block findBTerm scan_en] getNet]] nets depth fanout
puts "cts: scan_en tree of $nets nets, $depth levels, largest fanout $fanout"

save_stage cts
