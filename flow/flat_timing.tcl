# Flat timing of lsm_top with its four partitions, one mode and one corner

set liberty $::env(LIBERTY_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
set partitions {u_bank0 u_bank1 u_bank2 u_bank3}

# Views of the corner
# The cells' fast views are at -40 C and the SRAMs' at -55 C.
array set cell_suffix {slow slow_1p08V_125C fast fast_1p32V_m40C}
array set sram_suffix {slow slow_1p08V_125C fast fast_1p32V_m55C}
read_liberty $liberty/sg13g2_stdcell_$cell_suffix($corner).lib
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist} {
  read_liberty $liberty/${sram}_$sram_suffix($corner).lib
}

# Netlists of both levels, linked with the partitions as hierarchy
read_verilog $::env(BANK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design lsm_top

# Constraints of the top, with the clock tree built
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# Parasitics of both levels, each partition's at its path
read_spef $::env(TOP_SPEF)
foreach partition $partitions {
  read_spef -path $partition $::env(BANK_SPEF)
}

# Worst slack of a group of paths over every path group, in ns, or "none"
# where no path exists
proc worst {kind args} {
  set worst none
  foreach path [find_timing_paths -path_delay $kind -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set slack [expr {[$path slack] * 1e9}]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq "none"} {
    return none
  }
  return [format %.3f $worst]
}

set report [open $::env(REPORT) w]
puts $report "mode,corner,context,group,setup_ns,hold_ns"
file delete $::env(PATHS)
proc record {context group args} {
  global report mode corner
  set setup [worst max {*}$args]
  set hold [worst min {*}$args]
  puts $report "$mode,$corner,$context,$group,$setup,$hold"
  puts "$mode $corner $context $group setup $setup hold $hold"

  # Worst path of each path group, setup then hold
  foreach {kind slack} [list max $setup min $hold] {
    set title "path: $mode $corner $context $group $kind $slack"
    set channel [open $::env(PATHS) a]
    puts $channel "\n$title"
    close $channel
    if {$slack ne "none"} {
      report_checks -path_delay $kind {*}$args -group_path_count 1 -endpoint_path_count 1 \
        -format full_clock_expanded -digits 3 >> $::env(PATHS)
    }
  }
}

# Whole design, then each partition's context by port group and inside
record all all
foreach partition $partitions {
  record $partition request -through [get_pins $partition/req_*]
  record $partition injection -through [get_pins $partition/inject_pos*]
  record $partition reset -through [get_pins $partition/rst_n]
  record $partition response -through [get_pins $partition/rsp_*]
  record $partition scan -through [get_pins "$partition/scan_in* $partition/scan_out*"]
  record $partition inside -from [get_cells $partition/*] -to [get_cells $partition/*]
}
close $report

# Insertion delay from the clk port to every flop and SRAM of both levels
report_clock_latency -clock clk > $::env(REPORT).latency
