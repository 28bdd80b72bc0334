# Worst setup and hold slack at every port, from a level's routed netlist or from its view in a context (sta)

set corner $::env(CORNER)
set liberty $::env(LIBERTY_DIR)

# The cells' fast views are at -40 C and the SRAMs' at -55 C.
array set cell_suffix {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set sram_suffix {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

define_corners $corner
read_liberty $liberty/sg13g2_stdcell_$cell_suffix($corner).lib
foreach sram $::env(SRAMS) {
  read_liberty $liberty/${sram}_$sram_suffix($corner).lib
}
foreach view $::env(VIEWS) {
  read_liberty $view
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
}
read_sdc $::env(SDC)

# Checks that sign-off turns on
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

proc port_slack {kind port} {
  set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set worst none
  foreach path [find_timing_paths $direction $port -path_delay $kind -group_path_count 1 -endpoint_path_count 1] {
    set slack [expr {[$path slack] * 1e9}]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq "none"} {
    return none
  }
  return [format %.4f $worst]
}

set channel [open $::env(OUT) w]

# Clock arrival at the reference pins of the port budgets, early and late
foreach name $::env(REFERENCE_PINS) {
  set pin [get_pins $name]
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising arrival at $name"
  }
  puts $channel "reference\t$name\t$early\t$late"
}

# Earliest and latest clock arrival at any sink, inside blocks too
with_output_to_variable text [list report_clock_latency -include_internal_latency -digits 6]
if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+)\s+latency\n} $text -> earliest latest]} {
  error "no clock latency"
}
puts $channel "latency\tclk\t$earliest\t$latest"

# Ports, the clock's own left out
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  puts $channel "port\t$name\t[port_slack max $port]\t[port_slack min $port]"
}
close $channel
puts "accuracy: done"
