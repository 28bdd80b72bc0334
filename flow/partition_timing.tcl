# Worst slack of the partition's own boundary paths under its budget, slow corner

set liberty $::env(LIBERTY_DIR)

# Views of the slow corner
read_liberty $liberty/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $liberty/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $liberty/RM_IHPSG13_1P_512x16_c2_bm_bist_slow_1p08V_125C.lib

read_verilog $::env(BANK_NETLIST)
link_design lsm_bank
set ::clock_tree_built 1
read_sdc $::env(BANK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(BANK_SPEF)

proc worst {args} {
  set worst none
  foreach path [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set slack [expr {[$path slack] * 1e9}]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "none" ? "none" : [format %.3f $worst]}]
}

set report [open $::env(REPORT) w]
puts $report "group,setup_ns"
puts $report "request,[worst -from [get_ports req_*]]"
puts $report "injection,[worst -from [get_ports inject_pos*]]"
puts $report "reset,[worst -from [get_ports rst_n]]"
puts $report "response,[worst -to [get_ports rsp_*]]"
close $report
