# Worst setup and hold slack at every port, one corner at a time

proc port_slack {kind corner port} {
  set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set worst none
  foreach path [find_timing_paths $direction $port -path_delay $kind -scenes $corner \
      -group_path_count 1 -endpoint_path_count 1] {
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

# Lines of port, corner, setup and hold, tab-separated. The clock ports are
# left out, since their paths are the clock tree.
proc write_port_slacks {file corners} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set ports {}
  foreach port [concat [all_inputs] [all_outputs]] {
    if {[get_full_name $port] ni $clock_ports} {
      dict set ports [get_full_name $port] $port
    }
  }

  set channel [open $file w]
  puts $channel "port\tcorner\tsetup_ns\thold_ns"
  foreach name [lsort -dictionary [dict keys $ports]] {
    foreach corner $corners {
      set port [dict get $ports $name]
      puts $channel "$name\t$corner\t[port_slack max $corner $port]\t[port_slack min $corner $port]"
    }
  }
  close $channel
}
