# lsm_top ECO in metal alone: spare cells and tie cells rewired on the routed database
#
# No cell is added, removed, moved or resized, fill included. ECO_SPARES
# (written by scripts/eco_spares.py) names the spares that take the gates of
# the new cones, the net on each of their pins, the registers that the cones
# feed and the tie cells whose net moves to the other cell of their pair.

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/lsm_top/settings.tcl

set ::clock_tree_built 1
read_db $::env(ECO_START)
source $::env(ECO_SPARES)
set block [ord::get_db_block]

proc find_or_fail {kind name} {
  set object [$::block find$kind $name]
  if {$object eq "NULL"} {
    error "eco: no $kind $name in the start database"
  }
  return $object
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Pins of every net and place of every cell at the start
set start_pins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_pins [$net getName] [net_pins $net]
  }
}
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
    [$inst getOrient] [$inst getPlacementStatus]]
}
puts "eco: [dict size $start_cells] cells at the start"

# A pin of a dont_touch cell or net cannot be connected, so the mark is
# lifted for the change and put back after it, except on the spares taken,
# which become logic of the design.
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set cell_mark [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  set marks {}
  foreach other [list $old $net] {
    if {$other ne "NULL" && $other ne ""} {
      lappend marks [list $other [$other isDoNotTouch]]
      $other setDoNotTouch 0
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  if {$net ne ""} {
    $iterm connect $net
  }
  foreach mark $marks {
    [lindex $mark 0] setDoNotTouch [lindex $mark 1]
  }
  $inst setDoNotTouch $cell_mark
}

# Tie cells
# The two cells of a pair swap nets: the bit's net goes to the other cell,
# and the idle cell's open net, if it has one, to the cell that gave it up.
foreach move $eco_ties {
  lassign $move giver giver_pin taker taker_pin
  set from [[find_or_fail Inst $giver] findITerm $giver_pin]
  set to [[find_or_fail Inst $taker] findITerm $taker_pin]
  set net [$from getNet]
  set idle [$to getNet]
  if {$net eq "NULL" || ($idle ne "NULL" && [llength [$idle getITerms]] > 1)} {
    error "eco: $giver/$giver_pin must drive the bit and $taker/$taker_pin nothing"
  }
  reconnect $from ""
  if {$idle ne "NULL"} {
    reconnect $to ""
  }
  reconnect $to $net
  if {$idle ne "NULL"} {
    reconnect $from $idle
  }
  puts "eco: [$net getName] moved from $giver/$giver_pin to $taker/$taker_pin"
}

# Spares off their tie nets
set spare_names {}
foreach spare $eco_spares {
  lassign $spare name master gate
  set inst [find_or_fail Inst $name]
  if {[[$inst getMaster] getName] ne $master} {
    error "eco: $name is a [[$inst getMaster] getName], not a $master"
  }
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      reconnect $iterm ""
    }
  }
  lappend spare_names $name
}

# Cone nets
foreach connection $eco_pins {
  lassign $connection name pin net_name
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
  }
  set iterm [[find_or_fail Inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $name has no pin $pin"
  }
  reconnect $iterm $net
}

# Registers cut from their old cones
foreach root $eco_roots {
  lassign $root register pin net_name
  reconnect [[find_or_fail Inst $register] findITerm $pin] [find_or_fail Net $net_name]
}
puts "eco: [llength $spare_names] spares taken, [llength $eco_roots] registers fed from them, [llength $eco_ties] tie nets moved"

# Cells of the start
# Every cell keeps its master, place, orientation and status, fill included,
# and none is added or removed.
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {![dict exists $start_cells $name]} {
    puts "eco: cell $name was added"
    incr changed_cells
  } elseif {[dict get $start_cells $name] ne $now} {
    puts "eco: cell $name changed: [dict get $start_cells $name], now $now"
    incr changed_cells
  }
}
if {$changed_cells > 0 || [llength [$block getInsts]] != [dict size $start_cells]} {
  error "eco: the cells of the start changed"
}

# Nets to route
# Those whose pins changed, and any other net with a wire on Metal1, Via1 or
# Metal2 within the Metal1 spacing of an output pin that was open at the
# start: the router never reached that pin, and a held wire over it can shut
# it in. A held wire elsewhere over the cell leaves the pin's access open, so
# the router goes round it and the net keeps its wiring.
proc shape_layer {shape} {
  if {[$shape isVia]} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      return [[[$shape getVia] getBottomLayer] getName]
    }
    return [[$via getBottomLayer] getName]
  }
  return [[$shape getTechLayer] getName]
}

set changed_nets [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net])} {
    dict set changed_nets $name 1
  }
}
set pin_space [[[ord::get_db_tech] findLayer Metal1] getSpacing]
set opened_boxes {}
foreach name [concat $spare_names [lmap move $eco_ties {lindex $move 2}]] {
  foreach pin [[find_or_fail Inst $name] getITerms] {
    if {![$pin isOutputSignal]} {
      continue
    }
    set box [$pin getBBox]
    lappend opened_boxes [list [expr {[$box xMin] - $pin_space}] [expr {[$box yMin] - $pin_space}] \
      [expr {[$box xMax] + $pin_space}] [expr {[$box yMax] + $pin_space}]]
  }
}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set crossing 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial] || [dict exists $changed_nets [$net getName]]} {
    continue
  }
  $shapes begin $wire
  set hit 0
  while {!$hit && [$shapes next $shape]} {
    if {[shape_layer $shape] ni {Metal1 Via1 Metal2}} {
      continue
    }
    foreach box $opened_boxes {
      lassign $box x_min y_min x_max y_max
      if {[$shape xMax] > $x_min && [$shape xMin] < $x_max && [$shape yMax] > $y_min && [$shape yMin] < $y_max} {
        set hit 1
        break
      }
    }
  }
  if {$hit} {
    if {[$net getSigType] eq "CLOCK"} {
      error "eco: clock net [$net getName] runs next to an output pin that the ECO connects"
    }
    dict set changed_nets [$net getName] 1
    incr crossing
  }
}
foreach name [dict keys $changed_nets] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set changed_nets [lsort [dict keys $changed_nets]]
puts "eco: $crossing nets run next to the output pins that were open, [llength $changed_nets] nets to route"

# Checks and timing estimate through the spares taken
read_corner_timing $repair_corners
read_sdc $::env(SDC)
set_fitted_wire_values
estimate_parasitics -placement
if {[llength $spare_names] > 0} {
  report_checks -path_delay max -through [get_pins -of_objects [get_cells $spare_names] -filter "direction == output"] \
    -format end
  report_checks -path_delay min -through [get_pins -of_objects [get_cells $spare_names] -filter "direction == output"] \
    -format end
}

set out $::env(ECO_DIR)/edit/lsm_top
file mkdir [file dirname $out]
write_db $out.odb
write_def $out.def
set file [open $out.nets w]
puts $file [join $changed_nets \n]
close $file
set file [open $out.registers w]
foreach root $eco_roots {
  puts $file [lindex $root 0]
}
close $file
set file [open $out.cells w]
puts $file [join $spare_names \n]
close $file
