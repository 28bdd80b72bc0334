# lsm_top functional ECO, netlist and placement on the routed database
#
# The fan-in cones of the changed registers are built from the resynthesized
# netlist (ECO_CONES, written by scripts/eco_cones.py), the old cones are cut
# off at the registers' D pins and swept, and the new cells are placed beside
# the registers that they feed, with every cell of the start left in place.
# Timing repair may size the new cells and buffer the nets that the ECO
# changed, and nothing else. Only nets whose pins changed lose their wires.

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/lsm_top/settings.tcl

set ::clock_tree_built 1
read_db $::env(ECO_START)
source $::env(ECO_CONES)
set block [ord::get_db_block]
set db [ord::get_db]
set prefix $::env(ECO_PREFIX)
set removed_cells {}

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

# Pins of every net at the start, to find the changed nets at the end
set start_pins [dict create]
set start_cells [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_pins [$net getName] [net_pins $net]
  }
}
file mkdir $::env(ECO_DIR)/edit
set start_file [open $::env(ECO_DIR)/edit/start_cells.txt w]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] 1
  puts $start_file [join [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] \t]
}
close $start_file

# Cut the old cones
set old_roots {}
foreach root $eco_roots {
  lassign $root register pin net_name
  set iterm [[find_or_fail Inst $register] findITerm $pin]
  lappend old_roots [$iterm getNet]
  $iterm disconnect
}

# New cells and nets
set new_cells {}
foreach cell $eco_cells {
  lassign $cell name master_name source
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  lappend new_cells [odb::dbInst_create $block $master $name]
}
foreach connection $eco_pins {
  lassign $connection cell pin target
  set iterm [[find_or_fail Inst $cell] findITerm $pin]
  if {[llength $target] == 1} {
    set net [$block findNet $target]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $target]
    }
  } else {
    lassign $target kind source source_pin
    if {$kind eq "pin"} {
      set net [[[find_or_fail Inst $source] findITerm $source_pin] getNet]
    } else {
      set net [[find_or_fail BTerm $source] getNet]
    }
    if {$net eq "NULL"} {
      error "eco: $source $source_pin drives no net"
    }
  }
  $iterm connect $net
}
foreach root $eco_roots {
  lassign $root register pin net_name
  [[find_or_fail Inst $register] findITerm $pin] connect [find_or_fail Net $net_name]
}

# Sweep
# A cell whose outputs drive nothing is removed, with the antenna diodes on
# its nets, and its input nets are looked at in turn. Only combinational
# cells may go: a register without loads means that the cones were cut in
# the wrong place.
set diode_master [$db findMaster $antenna_cell]

proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getMaster] ne $::diode_master} {
      incr loads
    }
  }
  return [expr {$loads + [llength [$net getBTerms]]}]
}

set worklist $old_roots
while {[llength $worklist] > 0} {
  set net [lindex $worklist 0]
  set worklist [lrange $worklist 1 end]
  if {[net_loads $net] > 0} {
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      lappend drivers $inst
    } elseif {[$inst getMaster] eq $diode_master} {
      lappend removed_cells [list [$inst getName] [[$inst getMaster] getName] "antenna diode of a removed net"]
      odb::dbInst_destroy $inst
    }
  }
  foreach inst $drivers {
    set master_name [[$inst getMaster] getName]
    if {[lsearch -exact $sequential_masters $master_name] >= 0 || [[$inst getMaster] isBlock]} {
      error "eco: [$inst getName] ($master_name) would be left without loads"
    }
    set outputs_loaded 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [net_loads [$iterm getNet]] > 0} {
        set outputs_loaded 1
      }
    }
    if {$outputs_loaded} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set input_net [$iterm getNet]
      if {[$iterm isInputSignal] && $input_net ne "NULL" && [$input_net getSigType] eq "SIGNAL"} {
        lappend worklist $input_net
      }
    }
    lappend removed_cells [list [$inst getName] $master_name "old cone of a changed register, left without loads"]
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}
puts "eco: [llength $new_cells] cells added, [llength $removed_cells] removed by the sweep"

# Seeds
# The new cells go beside the registers that they feed. Each starts at the
# mean of the cells that it connects to, where a register of the start
# counts at most eco_reach from the fed registers, so that the cones stay
# together and only their inputs run long.
set eco_reach [dbu 150.0]

proc cell_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set root_x 0
set root_y 0
foreach root $eco_roots {
  lassign [cell_center [find_or_fail Inst [lindex $root 0]]] x y
  set root_x [expr {$root_x + $x / [llength $eco_roots]}]
  set root_y [expr {$root_y + $y / [llength $eco_roots]}]
}

set seed [dict create]
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_cells {
    set xs 0
    set ys 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[dict exists $seed $other_inst]} {
          lassign [dict get $seed $other_inst] x y
        } elseif {[lsearch -exact $new_cells $other_inst] < 0} {
          lassign [cell_center $other_inst] x y
          set x [expr {min(max($x, $root_x - $eco_reach), $root_x + $eco_reach)}]
          set y [expr {min(max($y, $root_y - $eco_reach), $root_y + $eco_reach)}]
        } else {
          continue
        }
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
        incr count
      }
    }
    if {$count > 0} {
      dict set seed $inst [list [expr {$xs / $count}] [expr {$ys / $count}]]
    }
  }
}

# Sites for the new cells
# A new cell goes into the nearest run of sites, within a few rows of its
# seed, that holds only fill cells, and only the fill cells under it are
# taken out. It must not sit under another net's wire on Metal1 or Via1,
# which would touch its pins, nor under a clock net's wire on Metal2, which
# is never routed again. A signal net's Metal2 over it is allowed at a cost,
# and that net is then routed again.
set site [core_site]
set site_width [$site getWidth]
set row_height [$site getHeight]
set search_rows 4
set search_width [dbu 60.0]
set metal2_penalty [dbu 20.0]
set fill_removed 0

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

# Shapes are kept by row, for the rows that they reach.
set row_base Inf
foreach row [$block getRows] {
  set row_base [expr {min($row_base, [[$row getBBox] yMin])}]
}
set obstacles [dict create]
set obstacle_count 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial]} {
    continue
  }
  set clock [expr {[$net getSigType] eq "CLOCK"}]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    set layer [shape_layer $shape]
    if {$layer ni {Metal1 Via1 Metal2}} {
      continue
    }
    set cost [expr {$layer eq "Metal2" && !$clock ? 1 : 2}]
    set first [expr {int(floor(double([$shape yMin] - $row_base) / $row_height))}]
    set last [expr {int(floor(double([$shape yMax] - 1 - $row_base) / $row_height))}]
    for {set index $first} {$index <= $last} {incr index} {
      dict lappend obstacles $index [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $cost]
    }
    incr obstacle_count
  }
}
puts "eco: $obstacle_count wire shapes on Metal1, Via1 and Metal2"

proc spot_cost {x_low y_low x_high y_high} {
  set cost 0
  set index [expr {int(floor(double($y_low - $::row_base) / $::row_height))}]
  if {![dict exists $::obstacles $index]} {
    return 0
  }
  foreach obstacle [dict get $::obstacles $index] {
    lassign $obstacle o_x_low o_y_low o_x_high o_y_high o_cost
    if {$o_x_high > $x_low && $o_x_low < $x_high && $o_y_high > $y_low && $o_y_low < $y_high} {
      set cost [expr {max($cost, $o_cost)}]
    }
  }
  return $cost
}

proc row_cells {row x_low x_high} {
  set box [$row getBBox]
  set cells {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set cell_box [$inst getBBox]
    if {[$cell_box yMax] <= [$box yMin] || [$cell_box yMin] >= [$box yMax]} {
      continue
    }
    if {[$cell_box xMax] <= $x_low || [$cell_box xMin] >= $x_high} {
      continue
    }
    lappend cells $inst
  }
  return $cells
}

set rows_by_y [dict create]
foreach row [$block getRows] {
  dict set rows_by_y [[$row getBBox] yMin] $row
}
set row_ys [lsort -integer [dict keys $rows_by_y]]

proc place_near {inst x y} {
  global block rows_by_y row_ys row_height site_width search_rows search_width metal2_penalty
  global removed_cells fill_removed
  $inst setPlacementStatus NONE
  set width [[$inst getMaster] getWidth]
  set best {}
  foreach row_y $row_ys {
    if {abs($row_y + $row_height / 2 - $y) > ($search_rows + 0.5) * $row_height} {
      continue
    }
    set row [dict get $rows_by_y $row_y]
    set row_box [$row getBBox]
    set x_low [expr {max([$row_box xMin], $x - $search_width)}]
    set x_high [expr {min([$row_box xMax], $x + $search_width)}]
    set blocked {}
    foreach other [row_cells $row $x_low $x_high] {
      if {[[$other getMaster] getType] ne "CORE_SPACER"} {
        set other_box [$other getBBox]
        lappend blocked [list [$other_box xMin] [$other_box xMax]]
      }
    }
    lappend blocked [list $x_high $x_high]
    set free_start $x_low
    foreach span [lsort -integer -index 0 $blocked] {
      lassign $span span_low span_high
      set low [expr {[$row_box xMin] + int(ceil(double($free_start - [$row_box xMin]) / $site_width)) * $site_width}]
      set high [expr {$span_low - $width}]
      for {set at $low} {$at <= $high} {incr at $site_width} {
        set distance [expr {abs($at + $width / 2 - $x) + abs($row_y + $row_height / 2 - $y)}]
        if {$best ne "" && $distance >= [lindex $best 0]} {
          continue
        }
        set cost [spot_cost $at [$row_box yMin] [expr {$at + $width}] [$row_box yMax]]
        if {$cost == 2} {
          continue
        }
        set distance [expr {$distance + $cost * $metal2_penalty}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $row $at]
        }
      }
      set free_start [expr {max($free_start, $span_high)}]
    }
  }
  if {$best eq ""} {
    error "eco: no free sites near the seed of [$inst getName]"
  }
  lassign $best distance row at
  set row_box [$row getBBox]
  foreach other [row_cells $row $at [expr {$at + $width}]] {
    if {[[$other getMaster] getType] ne "CORE_SPACER"} {
      error "eco: [$other getName] lies in the sites chosen for [$inst getName]"
    }
    if {[dict exists $::start_cells [$other getName]]} {
      lappend removed_cells [list [$other getName] [[$other getMaster] getName] "fill cell in the sites of [$inst getName]"]
      incr fill_removed
    }
    odb::dbInst_destroy $other
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $at [$row_box yMin]
  $inst setPlacementStatus PLACED
}

foreach inst $new_cells {
  if {![dict exists $seed $inst]} {
    error "eco: no seed for [$inst getName]"
  }
  place_near $inst {*}[dict get $seed $inst]
}

# Long inputs
# A register of the start that feeds the new cells from farther than
# input_reach gets a buffer beside it, which drives the new cells alone, so
# that the long wire has a strong driver and the register's own loads keep
# theirs.
set input_reach [dbu 300.0]
set input_buffer [$db findMaster sg13g2_buf_4]
set input_buffers {}
set long_inputs [dict create]
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [dict exists $start_cells [[$driver getInst] getName]]} {
        dict lappend long_inputs [$net getName] $iterm
      }
    }
  }
}
dict for {name loads} $long_inputs {
  set net [$block findNet $name]
  set xs 0
  set ys 0
  foreach load $loads {
    lassign [cell_center [$load getInst]] x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
  }
  set load_x [expr {$xs / [llength $loads]}]
  set load_y [expr {$ys / [llength $loads]}]
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} {
      lassign [cell_center [$driver getInst]] driver_x driver_y
    }
  }
  if {abs($load_x - $driver_x) + abs($load_y - $driver_y) <= $input_reach} {
    continue
  }
  set index [llength $input_buffers]
  set buffer [odb::dbInst_create $block $input_buffer ${prefix}input$index]
  set buffered [odb::dbNet_create $block ${prefix}net_input$index]
  foreach load $loads {
    $load disconnect
    $load connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
  place_near $buffer $driver_x $driver_y
  lappend input_buffers $buffer
  lappend new_cells $buffer
}
puts "eco: [llength $input_buffers] long inputs buffered beside their registers"

# Timing repair of the new logic
# Everything of the start is held, except the nets whose pins changed, which
# repair may buffer, so that the long inputs of the new cones get repeaters.
proc changed_net_names {} {
  set names {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $::start_pins $name] || [dict get $::start_pins $name] ne [net_pins $net]} {
      lappend names $name
    }
  }
  return $names
}

set eco_slew_margin 40
set eco_cap_margin 40
read_corner_timing $repair_corners
read_sdc $::env(SDC)
set_fitted_wire_values
set_dont_use $dont_use
estimate_parasitics -placement
set new_names {}
foreach inst $new_cells {
  lappend new_names [$inst getName]
}
set free_nets [changed_net_names]
foreach name $free_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set_dont_touch [get_cells *]
unset_dont_touch [get_cells $new_names]
set_dont_touch [get_nets *]
unset_dont_touch [get_nets $free_nets]
report_checks -path_delay max -through [get_pins -of_objects [get_cells $new_names] -filter "direction == output"] \
  -format end
# Repair keeps the cones' logic as synthesized and moves no cell. The cells
# of the start are locked meanwhile, since repair makes room for its buffers
# by moving neighbours, and get their own status back after.
set statuses [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    dict set statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
# Repair reads placement estimates here, which came out 5% short of the
# routed load on a long input, so it keeps a wider margin than the flow's
# repair on extracted wires. Setup repair can string long wires between
# new buffers, so the limits are repaired again after it.
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -setup -setup_margin $routed_setup_margin -skip_remap -skip_cell_moves -skip_placing_again \
  -skip_buffer_removal
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -hold -hold_margin $hold_margin -skip_cell_moves -skip_placing_again
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
dict for {inst status} $statuses {
  if {![catch {$inst getName}]} {
    $inst setPlacementStatus $status
  }
}

# Names and places of the cells that repair added
set buffers 0
set new_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    continue
  }
  if {[lsearch -exact $new_names $name] < 0} {
    $inst rename ${prefix}buffer$buffers
    incr buffers
  }
  lappend new_cells $inst
}
set renamed 0
foreach name [changed_net_names] {
  if {![dict exists $start_pins $name] && ![string match ${prefix}* $name]} {
    [$block findNet $name] rename ${prefix}net_buffer$renamed
    incr renamed
  }
}
puts "eco: timing repair added $buffers buffers"
foreach inst $new_cells {
  place_near $inst {*}[cell_center $inst]
}
puts "eco: $fill_removed fill cells of the start taken out"

# Fill and checks
filler_placement -prefix ${prefix}fill_ $fill_cells
global_connect
check_placement -verbose
estimate_parasitics -placement
report_checks -path_delay max -through [get_pins -of_objects [get_cells ${prefix}*] -filter "direction == output"] \
  -format end
report_checks -path_delay min -through [get_pins -of_objects [get_cells ${prefix}*] -filter "direction == output"] \
  -format end

foreach inst $new_cells {
  set box [$inst getBBox]
  puts [format "eco: %s %s at %.2f %.2f um" [$inst getName] [[$inst getMaster] getName] \
    [microns [$box xMin]] [microns [$box yMin]]]
}

# Cells of the start
# Every cell of the start that the ECO did not remove keeps its master, place
# and orientation.
set removed_names [dict create]
foreach entry $removed_cells {
  dict set removed_names [lindex $entry 0] 1
}
set start_file [open $::env(ECO_DIR)/edit/start_cells.txt]
foreach line [split [string trim [read $start_file]] \n] {
  lassign [split $line \t] name master x y orient
  if {[dict exists $removed_names $name]} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: cell $name of the start is gone"
  }
  lassign [$inst getLocation] now_x now_y
  if {[[$inst getMaster] getName] ne $master || $now_x != $x || $now_y != $y || [$inst getOrient] ne $orient} {
    error "eco: cell $name of the start changed: $master $x $y $orient, now [[$inst getMaster] getName] $now_x $now_y [$inst getOrient]"
  }
}
close $start_file

# Nets to route
# The changed nets, and any other net with a wire on Metal1, Via1 or Metal2
# over a new cell
set changed_nets [dict create]
foreach name [changed_net_names] {
  dict set changed_nets $name 1
}
set new_boxes {}
foreach inst $new_cells {
  lappend new_boxes [$inst getBBox]
}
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
    foreach box $new_boxes {
      if {[$shape xMax] > [$box xMin] && [$shape xMin] < [$box xMax] && [$shape yMax] > [$box yMin] && [$shape yMin] < [$box yMax]} {
        set hit 1
        break
      }
    }
  }
  if {$hit} {
    if {[$net getSigType] eq "CLOCK"} {
      error "eco: clock net [$net getName] crosses a new cell"
    }
    dict set changed_nets [$net getName] 1
    incr crossing
  }
}
puts "eco: $crossing nets cross the new cells on Metal1, Via1 or Metal2"

foreach name [dict keys $changed_nets] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $changed_nets] nets to route"

set out $::env(ECO_DIR)/edit/lsm_top
file mkdir [file dirname $out]
write_db $out.odb
write_def $out.def
set file [open $out.nets w]
puts $file [join [lsort [dict keys $changed_nets]] \n]
close $file
set file [open $out.registers w]
foreach root $eco_roots {
  puts $file [lindex $root 0]
}
close $file
set file [open $out.cells w]
foreach inst $new_cells {
  puts $file [$inst getName]
}
close $file
set file [open $out.removed w]
foreach entry $removed_cells {
  puts $file [join $entry \t]
}
close $file
