# Setup and hold at the registers that an ECO feeds, by corner, on extracted wires

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/lsm_top/settings.tcl

set ::clock_tree_built 1
read_db $::env(TIMING_DB)
read_corner_timing $repair_corners
read_sdc $::env(SDC)
read_extracted $::env(TIMING_SPEF) $repair_corners

set file [open $::env(ECO_REGISTERS_FILE)]
set registers [split [string trim [read $file]] \n]
close $file

set out [open $::env(TIMING_REPORT) w]
puts $out "register\tcorner\tsetup_ns\thold_ns"
foreach register $registers {
  set pin [get_pins -of_objects [get_cells $register] -filter "direction == input && name == D"]
  foreach corner $repair_corners {
    set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max -corner $corner] 0] slack]
    set hold [get_property [lindex [find_timing_paths -to $pin -path_delay min -corner $corner] 0] slack]
    puts $out [format "%s\t%s\t%.3f\t%.3f" $register $corner $setup $hold]
    report_checks -to $pin -path_delay min_max -corner $corner -format full_clock_expanded
  }
}
close $out
