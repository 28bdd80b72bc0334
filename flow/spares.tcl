# Spare cell islands and the REVISION tie pairs

# Island contents, west to east in one row. The tie-low cell holds every
# input of the island; the tie-high cell and the gates are free for a fix.
set spare_island_cells {
  tielo inv_2 inv_2 buf_2 nand2_1 nand2_1 nor2_1 nor2_1
  a21oi_1 o21ai_1 mux2_1 xor2_1 sdfrbpq_1 tiehi
}

# Rows as free intervals
# Each row piece left by the floorplan's cuts is a list of free intervals in
# database units. Fixed cells (and placed ones, if asked) and hard blockages
# are taken out first.
proc free_rows {{placed 0} {skip {}}} {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    lappend rows [dict create y [$box yMin] top [$box yMax] x0 [$box xMin] x1 [$box xMax] \
      site $site orient [$row getOrient] free [list [list [$box xMin] [$box xMax]]]]
  }
  set taken {}
  foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    if {[$inst getName] in $skip || [[$inst getMaster] isBlock]} {
      continue
    }
    if {$status in {FIRM LOCKED COVER} || ($placed && $status eq "PLACED")} {
      set box [$inst getBBox]
      lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set result {}
  foreach row $rows {
    foreach box $taken {
      set row [take_interval $row {*}$box]
    }
    lappend result $row
  }
  return $result
}

proc take_interval {row x0 y0 x1 y1} {
  if {$y1 <= [dict get $row y] || $y0 >= [dict get $row top]} {
    return $row
  }
  set free {}
  foreach interval [dict get $row free] {
    lassign $interval low high
    if {$x1 <= $low || $x0 >= $high} {
      lappend free $interval
      continue
    }
    if {$x0 > $low} {
      lappend free [list $low $x0]
    }
    if {$x1 < $high} {
      lappend free [list $x1 $high]
    }
  }
  dict set row free $free
  return $row
}

# Nearest free place of the given width to a point, as {row index, x}. The
# distance is Manhattan, from the point to the middle of the place.
proc nearest_slot {rows x y width} {
  set best {}
  set best_distance {}
  set index 0
  foreach row $rows {
    set dy [expr {abs(([dict get $row y] + [dict get $row top]) / 2 - $y)}]
    if {$best_distance ne {} && $dy >= $best_distance} {
      incr index
      continue
    }
    set site [dict get $row site]
    set origin [dict get $row x0]
    foreach interval [dict get $row free] {
      lassign $interval low high
      # Site grid inside the interval
      set low [expr {$origin + (($low - $origin + $site - 1) / $site) * $site}]
      set high [expr {$origin + (($high - $origin) / $site) * $site}]
      if {$high - $low < $width} {
        continue
      }
      set ideal [expr {$x - $width / 2}]
      set ideal [expr {$origin + round(double($ideal - $origin) / $site) * $site}]
      set left [expr {min(max($ideal, $low), $high - $width)}]
      set distance [expr {abs($left + $width / 2 - $x) + $dy}]
      if {$best_distance eq {} || $distance < $best_distance} {
        set best [list $index $left]
        set best_distance $distance
      }
    }
    incr index
  }
  if {$best eq {}} {
    error "spares: no free place of [microns $width] um near ([microns $x], [microns $y]) um"
  }
  return $best
}

# Place a group of instances side by side at a slot, fixed, and take the
# slot out of the free rows.
proc place_group {rows_name slot insts} {
  upvar 1 $rows_name rows
  lassign $slot index x
  set row [lindex $rows $index]
  set start $x
  foreach inst $insts {
    $inst setOrient [dict get $row orient]
    $inst setLocation $x [dict get $row y]
    $inst setPlacementStatus FIRM
    set x [[$inst getBBox] xMax]
  }
  lset rows $index [take_interval $row $start [dict get $row y] $x [dict get $row top]]
}

proc group_width {masters} {
  set width 0
  foreach master $masters {
    incr width [$master getWidth]
  }
  return $width
}

# Standard cells that serve the function: every placed core cell that is not
# a spare, a fill or a tap.
proc function_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    if {[string match spare_* [$inst getName]]} {
      continue
    }
    lappend cells $inst
  }
  return $cells
}

# REVISION tie pairs
# Names are compared without the escapes that the netlist puts before
# brackets. A register's name continues with what synthesis appended.
proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc tie_pair_cells {tie_name bits} {
  set block [ord::get_db_block]
  set wanted [dict create]
  for {set bit 0} {$bit < $bits} {incr bit} {
    foreach kind {u_high u_low} {
      dict set wanted [format $tie_name $bit $kind] [list $bit $kind]
    }
  }
  set found [dict create]
  foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {[dict exists $wanted $name]} {
      dict set found [dict get $wanted $name] $inst
    }
  }
  if {[dict size $found] != 2 * $bits} {
    error "spares: [dict size $found] of [expr {2 * $bits}] REVISION tie cells found"
  }
  return $found
}

# The tie repair before placement would replace every tie cell by new ones
# at its loads, and leave the idle cell of each pair to be swept.
proc keep_tie_pairs {tie_name bits} {
  dict for {key inst} [tie_pair_cells $tie_name $bits] {
    set_dont_touch [$inst getName]
  }
  puts "spares: [expr {2 * $bits}] REVISION tie cells kept"
}

# Each bit's tie-high and tie-low cells sit side by side, fixed, at the free
# place nearest to the read data register of that bit, so that a new value
# needs only a few microns of metal. This runs on the legal placement, since
# the registers still move until then.
proc place_tie_pairs {tie_name register_name bits} {
  set block [ord::get_db_block]
  set cells [tie_pair_cells $tie_name $bits]
  set registers [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^(.*\[\d+\])(\$.*)?$} [plain_name $inst] -> stem]} {
      dict lappend registers $stem $inst
    }
  }
  set rows [free_rows 1 [lmap inst [dict values $cells] {$inst getName}]]
  for {set bit 0} {$bit < $bits} {incr bit} {
    set stem [format $register_name $bit]
    if {![dict exists $registers $stem] || [llength [dict get $registers $stem]] != 1} {
      error "spares: no single read data register $stem"
    }
    lassign [inst_center [dict get $registers $stem]] x y
    set pair [list [dict get $cells [list $bit u_high]] [dict get $cells [list $bit u_low]]]
    set width [group_width [lmap inst $pair {$inst getMaster}]]
    place_group rows [nearest_slot $rows $x $y $width] $pair
  }
  puts "spares: $bits tie pairs placed beside the read data registers"
}

# Islands
# The islands stand on a staggered grid of the given pitch, so that the
# diamonds of that Manhattan radius round its points cover the plane. A point
# is used when it is the nearest point of some function cell, and its island
# goes to the free place nearest to the closest of those cells, so that it
# falls where they are (the channel between SRAM rows, for example) and not
# in a macro. Cells still farther than the pitch from every island then get
# islands of their own, each at the far cell with most far cells around it.
proc place_spare_islands {pitch clock_port enable_port {async_ports {}}} {
  global spare_island_cells spare_cluster_gap spare_sample
  set db [ord::get_db]
  set block [ord::get_db_block]
  set step [dbu $pitch]
  set core [$block getCoreArea]
  # The grid is centred on the core, so that points fall inside it.
  set x0 [expr {([$core xMin] + [$core xMax]) / 2}]
  set y0 [expr {([$core yMin] + [$core yMax]) / 2}]

  set masters {}
  foreach type $spare_island_cells {
    set master [$db findMaster sg13g2_$type]
    if {$master eq "NULL"} {
      error "spares: no cell sg13g2_$type"
    }
    lappend masters $master
  }
  set width [group_width $masters]

  # Points to cover: every row piece that holds a function cell, sampled
  # along its length, so that a cell that repair or the tree adds later in
  # such a row is in reach too.
  set cells [row_samples [free_rows] [function_cells] [dbu $spare_sample]]
  set groups [dict create]
  foreach cell $cells {
    lassign $cell x y
    set u [expr {double($x - $x0) / $step}]
    set v [expr {double($y - $y0) / $step}]
    # Nearest point with i + j even: rotate by 45 degrees, round, rotate back
    set a [expr {round(($u + $v) / 2.0)}]
    set b [expr {round(($u - $v) / 2.0)}]
    dict lappend groups [list [expr {$a + $b}] [expr {$a - $b}]] $cell
  }

  # A point in free rows takes its island. A point in a macro gives one to
  # each cluster of its cells (the band and the channel on either side of an
  # SRAM row, say), at the cell nearest to the point.
  set rows [free_rows]
  set targets {}
  foreach key [lsort -dictionary [dict keys $groups]] {
    lassign $key i j
    set x [expr {$x0 + $i * $step}]
    set y [expr {$y0 + $j * $step}]
    if {[in_free_rows $rows $x $y]} {
      lappend targets [list $x $y]
      continue
    }
    set clusters [cell_clusters [dict get $groups $key] [dbu $spare_cluster_gap]]
    set clusters [lsort -decreasing -command compare_length $clusters]
    set chosen {}
    foreach cluster $clusters {
      set covered 1
      foreach cell $cluster {
        if {[llength $chosen] == 0 || [nearest_distance $cell $chosen] > $step} {
          set covered 0
          break
        }
      }
      if {$covered} {
        continue
      }
      set nearest [lindex [lsort -integer -index 0 [lmap cell $cluster {
        list [expr {abs([lindex $cell 0] - $x) + abs([lindex $cell 1] - $y)}] {*}$cell
      }]] 0]
      lappend chosen [lrange $nearest 1 2]
    }
    lappend targets {*}$chosen
  }
  set centers {}
  set count 0
  foreach target $targets {
    lappend centers [make_island rows $count $masters [nearest_slot $rows {*}$target $width]]
    incr count
  }
  set grid $count

  # Cells out of reach
  set far {}
  foreach cell $cells {
    if {[nearest_distance $cell $centers] > $step} {
      lappend far $cell
    }
  }
  while {[llength $far] > 0} {
    set best {}
    set best_count -1
    foreach cell $far {
      lassign $cell x y
      set around 0
      foreach other $far {
        lassign $other ox oy
        if {abs($ox - $x) + abs($oy - $y) <= $step} {
          incr around
        }
      }
      if {$around > $best_count} {
        set best $cell
        set best_count $around
      }
    }
    lassign $best x y
    set center [make_island rows $count $masters [nearest_slot $rows $x $y $width]]
    lappend centers $center
    incr count
    set far [lmap cell $far {expr {[nearest_distance $cell [list $center]] > $step ? [list $cell] : [continue]}}]
    set far [lmap cell $far {lindex $cell 0}]
  }
  puts "spares: $count islands of [llength $masters] cells, $grid on the grid and [expr {$count - $grid}] for cells out of reach"
  connect_spare_flops $clock_port $enable_port $async_ports
  return $count
}

proc row_samples {rows insts step} {
  set used [dict create]
  foreach inst $insts {
    lassign [inst_center $inst] x y
    set index 0
    foreach row $rows {
      if {$y >= [dict get $row y] && $y < [dict get $row top]} {
        foreach interval [dict get $row free] {
          if {$x >= [lindex $interval 0] && $x < [lindex $interval 1]} {
            dict set used [list $index {*}$interval] 1
          }
        }
      }
      incr index
    }
  }
  set points {}
  foreach key [dict keys $used] {
    lassign $key index low high
    set row [lindex $rows $index]
    set y [expr {([dict get $row y] + [dict get $row top]) / 2}]
    for {set x [expr {$low + $step / 2}]} {$x < $high} {incr x $step} {
      lappend points [list $x $y]
    }
    lappend points [list [expr {$high - 1}] $y]
  }
  return $points
}

proc compare_length {a b} {
  return [expr {[llength $a] - [llength $b]}]
}

proc in_free_rows {rows x y} {
  foreach row $rows {
    if {$y < [dict get $row y] || $y >= [dict get $row top]} {
      continue
    }
    foreach interval [dict get $row free] {
      if {$x >= [lindex $interval 0] && $x < [lindex $interval 1]} {
        return 1
      }
    }
  }
  return 0
}

# Clusters of cells that lie within the gap of each other, by single linkage
proc cell_clusters {cells gap} {
  set clusters {}
  set left $cells
  while {[llength $left] > 0} {
    set cluster [list [lindex $left 0]]
    set left [lrange $left 1 end]
    set index 0
    while {$index < [llength $cluster]} {
      lassign [lindex $cluster $index] x y
      set rest {}
      foreach cell $left {
        if {abs([lindex $cell 0] - $x) + abs([lindex $cell 1] - $y) <= $gap} {
          lappend cluster $cell
        } else {
          lappend rest $cell
        }
      }
      set left $rest
      incr index
    }
    lappend clusters $cluster
  }
  return $clusters
}

proc nearest_distance {cell centers} {
  lassign $cell x y
  set nearest {}
  foreach center $centers {
    lassign $center cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$nearest eq {} || $distance < $nearest} {
      set nearest $distance
    }
  }
  return $nearest
}

proc make_island {rows_name index masters slot} {
  global spare_island_cells
  upvar 1 $rows_name rows
  set block [ord::get_db_block]
  set insts {}
  set seen [dict create]
  foreach type $spare_island_cells master $masters {
    set name spare_${index}_$type
    if {[llength [lsearch -all $spare_island_cells $type]] > 1} {
      dict incr seen $type
      set name ${name}_[expr {[dict get $seen $type] - 1}]
    }
    lappend insts [odb::dbInst_create $block $master $name]
  }
  place_group rows $slot $insts

  # Inputs tied low, outputs open
  set low [odb::dbNet_create $block spare_${index}_low]
  foreach inst $insts {
    set master_name [[$inst getMaster] getName]
    if {$master_name eq "sg13g2_tielo"} {
      [$inst findITerm L_LO] connect $low
      continue
    }
    if {[string match sg13g2_sdf* $master_name]} {
      [$inst findITerm D] connect $low
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
  }
  foreach inst $insts {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      set_dont_touch [$inst getName]
    }
  }
  set_dont_touch [$low getName]
  set box [[lindex $insts 0] getBBox]
  set end [[lindex $insts end] getBBox]
  return [list [expr {([$box xMin] + [$end xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Spare flops
# Each takes the clock net at the port, so that the tree builder gives it a
# leaf like every other flop, scan_en, and the reset net of the nearest
# function flop. Only D stays tied; SCD is left open for the chain stitching.
# The flops are not dont_touch, since the tree builder stops on such a sink.
# A reset net that an asynchronous reset port reaches through logic alone
# (the synchronizer's own) is passed over, since a flop on it would be taken
# for a synchronizer stage.
proc reaches_port {net ports {depth 0}} {
  if {$depth > 20} {
    return 1
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in $ports} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [reaches_port [$input getNet] $ports [expr {$depth + 1}]]} {
        return 1
      }
    }
  }
  return 0
}

proc tie_driven {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc connect_spare_flops {clock_port enable_port {async_ports {}}} {
  set block [ord::get_db_block]
  set clock [[$block findBTerm $clock_port] getNet]
  set enable [[$block findBTerm $enable_port] getNet]
  set async_nets [dict create]
  set resets {}
  foreach inst [function_cells] {
    set reset [$inst findITerm RESET_B]
    if {$reset eq "NULL" || ![$inst isPlaced] || [$reset getNet] eq "NULL"} {
      continue
    }
    set net [$reset getNet]
    if {![dict exists $async_nets $net]} {
      dict set async_nets $net [expr {[llength $async_ports] > 0 && [reaches_port $net $async_ports]}]
    }
    if {[dict get $async_nets $net]} {
      continue
    }
    lappend resets [concat [inst_center $inst] [list [$reset getNet]]]
  }
  set count 0
  set spare_resets [dict create]
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] findMTerm SCD] eq "NULL"} {
      continue
    }
    lassign [inst_center $inst] x y
    set nearest {}
    foreach item $resets {
      lassign $item rx ry net
      set distance [expr {abs($rx - $x) + abs($ry - $y)}]
      if {$nearest eq {} || $distance < $nearest} {
        set nearest $distance
        set reset_net $net
      }
    }
    [$inst findITerm CLK] connect $clock
    [$inst findITerm SCE] connect $enable
    [$inst findITerm RESET_B] connect $reset_net
    dict incr spare_resets $reset_net
    incr count
  }

  # A tied-off reset net that spare flops of several islands share runs from
  # island to island, and repair would split it and give each spare flop a
  # tie cell of its own, named after it. Such a net is held as it is.
  dict for {net flops} $spare_resets {
    if {$flops > 1 && [tie_driven $net]} {
      $net setDoNotTouch 1
    }
  }
  puts "spares: $count spare flops on $clock_port, $enable_port and their nearest reset net"
}
