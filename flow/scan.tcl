# Scan flop swap and chain stitching on the database

# Swap every plain flop for its scan twin (dfrbp to sdfrbp, dfrbpq to
# sdfrbpq) by editing the database. scan_replace does the same but crashes
# on this kit once the grid is built, so the swap runs before the grid.
# SCD stays open until the chains are stitched.
proc swap_scan_flops {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set count 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regsub {^sg13g2_dfrbp(q?)_} $master_name {sg13g2_sdfrbp\1_} scan_name]} {
      continue
    }
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
      error "scan: no scan twin $scan_name for [$inst getName]"
    }
    set name [$inst getName]
    set scan_inst [odb::dbInst_create $block $scan_master ${name}.scan]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    [$scan_inst findITerm SCE] connect $enable_net
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr count
  }
  puts "scan: $count flops swapped to scan flops"
  return $count
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
      continue
    }
    if {[[$inst findITerm SCD] getNet] eq "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order the flops into balanced groups by location: the flops are cut into
# vertical strips of equal count, west to east, and each strip is walked in
# horizontal bands, alternating direction, starting from the south.
proc order_scan_groups {flops count band_microns} {
  set band [dbu $band_microns]
  set placed {}
  foreach inst $flops {
    lassign [inst_center $inst] x y
    lappend placed [list $inst $x $y]
  }
  set placed [lsort -integer -index 1 $placed]

  set total [llength $placed]
  set groups {}
  set start 0
  for {set i 0} {$i < $count} {incr i} {
    set size [expr {$total / $count + ($i < $total % $count ? 1 : 0)}]
    set strip [lrange $placed $start [expr {$start + $size - 1}]]
    incr start $size

    set keyed {}
    foreach item $strip {
      lassign $item inst x y
      set row [expr {$y / $band}]
      set along [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $inst $row $along]
    }
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    set group {}
    foreach item $keyed {
      lappend group [lindex $item 0]
    }
    lappend groups $group
  }
  return $groups
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName].scan_$pin"]
    $iterm connect $net
  }
  return $net
}

proc port_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $port]
    $bterm connect $net
  }
  return $net
}

# Chain the flops behind the given net; returns the net of the last output.
proc connect_chain {net flops} {
  foreach inst $flops {
    [$inst findITerm SCD] connect $net
    set net [output_net $inst Q]
  }
  return $net
}

# Remove cells that drive nothing any more, walking back from the net
# (the tie cells and buffers that held a scan output low).
proc remove_dead_drivers {net} {
  set block [ord::get_db_block]
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead_drivers $input
    }
  }
}

proc drive_port {port net} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$old ne "NULL" && $old ne $net} {
    remove_dead_drivers $old
  }
}

proc drive_pin {iterm net} {
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  if {$old ne "NULL" && $old ne $net} {
    remove_dead_drivers $old
  }
}

proc report_chains {groups} {
  set index 0
  foreach group $groups {
    puts "scan: chain $index has [llength $group] flops"
    incr index
  }
}
