# Stand-alone SDC of one level and mode, written out from the loaded constraints

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/port_slack.tcl

# The register that the port delays count from is picked by sign-off's SDC
# script as the project's SDC is read, nearest the mean clock arrival at the
# corners loaded. With all three corners loaded it took a register 23 to
# 36 ps ahead of the mean at every corner of the ECO's top, so the top's SDC is
# read and written with the slow corner alone (PICK_CORNERS), as sign-off
# reads it, and read back at all three. The partition keeps its pick of
# release 1.3, within 1 ps of the mean at every corner.
set corners {slow typ fast}
if {![info exists ::env(WRITTEN_SDC)] && [info exists ::env(PICK_CORNERS)]} {
  set corners $::env(PICK_CORNERS)
}
set ::clock_tree_built 1
read_db [stage_path final].odb
if {[llength $corners] == 1} {
  define_corners {*}$corners
}
read_corner_timing $corners

proc read_parasitics {} {
  global corners corner_views
  foreach corner $corners {
    lassign [dict get $corner_views $corner] suffix
    read_spef -corner $corner [file join $::env(SPEF_DIR) $suffix.spef]
  }
}

# Written file, read back
# Every port must keep the setup and hold slack that it had under the
# project's SDC, to 1 ps, at every corner that it was read at. The hand-off's
# read-back compares every corner with sign-off.
proc read_slacks {file} {
  set slacks {}
  set channel [open $file]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] port corner setup hold
    dict set slacks "$port $corner" [list $setup $hold]
  }
  close $channel
  return $slacks
}

if {[info exists ::env(WRITTEN_SDC)]} {
  read_parasitics
  read_sdc $::env(WRITTEN_SDC)
  read_parasitics
  write_port_slacks $::env(WRITTEN_SLACKS) $corners

  set loaded [read_slacks $::env(LOADED_SLACKS)]
  set written [read_slacks $::env(WRITTEN_SLACKS)]
  set differences 0
  dict for {key values} $loaded {
    set others [expr {[dict exists $written $key] ? [dict get $written $key] : {missing missing}}]
    foreach kind {setup hold} value $values other $others {
      if {$value eq $other} {
        continue
      }
      if {[string is double -strict $value] && [string is double -strict $other] && abs($value - $other) <= 0.001} {
        continue
      }
      incr differences
      if {$differences <= 10} {
        puts "standalone_sdc: $key $kind slack $value ns as loaded, $other ns as written"
      }
    }
  }
  puts "standalone_sdc: [dict size $loaded] port and corner pairs, $differences slacks differ"
  exit [expr {$differences > 0}]
}

# Project SDC, written out
# The SDC asks for clock arrivals before its set_load lines, and the timer
# keeps the nets' reduced models until the parasitics are read again.
read_parasitics
read_sdc $::env(MODE_SDC)
read_parasitics
write_sdc -digits 6 $::env(OUT_SDC)

# write_sdc names the slow library on every driving cell, and a session of
# another corner then stops at that line. We take the library out, so that
# each corner finds the cell in its own library, as with the project's SDC.
set channel [open $::env(OUT_SDC)]
set text [read $channel]
close $channel
regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
set channel [open $::env(OUT_SDC) w]
puts -nonewline $channel $text
close $channel

write_port_slacks $::env(OUT_SDC).ports.tsv $corners
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
