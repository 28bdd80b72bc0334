# Timing of one level on a given SPEF, one mode and one corner

source $::env(FLOW_DIR)/common.tcl

foreach library $::env(LIBS) {
  read_liberty $library
}
read_layouts
read_def $::env(DEF)

# Parasitics
# The partition's SPEF names flat nets that hold a slash and takes | as its
# divider. The timer reads with the SPEF's own divider, so that such a name
# stays whole.
proc read_parasitics {spef} {
  set channel [open $spef]
  while {[gets $channel line] >= 0 && ![regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {}
  close $channel
  if {![info exists divider]} {
    error "no *DIVIDER in $spef"
  }
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
}
read_parasitics $::env(SPEF)

# Constraints as sign-off reads them
# The SDC places its port delays at the register nearest the mean clock
# arrival, so it is read with the clock tree built and the wires in place.
# Clocks are then propagated, on-chip variation is on, and recovery, removal
# and clock gating checks are made.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
source $::env(SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The arrivals that the SDC asked for fixed each net's reduced model, which a
# later set_load does not reach, so the parasitics are read again.
read_parasitics $::env(SPEF)

# Worst slack and worst paths
set report [open $::env(REPORT) w]
puts $report "setup_ns\thold_ns"
puts $report [format "%.6f\t%.6f" [worst_slack -max] [worst_slack -min]]
close $report
puts [format "level timing: setup %.6f ns, hold %.6f ns" [worst_slack -max] [worst_slack -min]]
report_parasitic_annotation
foreach kind {max min} {
  report_checks -path_delay $kind -group_path_count 1 -format full_clock_expanded \
    -fields {capacitance slew net} -digits 4 >> $::env(PATHS)
}
