# Chip trial of the top's hand-off abstract, with its supply pins joined to a chip grid

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(BLOCK_LEF)

set netlist $::env(WORK)/chip_trial.v
set handle [open $netlist w]
puts $handle "module chip_trial ();\n  lsm_top u_block ();\nendmodule"
close $handle
read_verilog $netlist
link_design chip_trial

# Die and placement
# The core is the block's outline snapped to the site grid, and the block sits
# on its lower left corner, so it can stand out of the core by up to a row at
# the top. The ring keeps 10 um off the core for that.
set block [ord::get_db_block]
set inst [$block findInst u_block]
set master [$inst getMaster]
set units [$block getDbUnitsPerMicron]
set block_width [expr {double([$master getWidth]) / $units}]
set block_height [expr {double([$master getHeight]) / $units}]
set margin 40
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$block_width + 2 * $margin}] [expr {$block_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$block_width + $margin}] [expr {$block_height + $margin}]]
set core [$block getCoreArea]
$inst setOrigin [$core xMin] [$core yMin]
$inst setPlacementStatus FIRM
set outline [$inst getBBox]

proc microns {value} {
  return [format %.3f [expr {double($value) / $::units}]]
}

puts "chip: u_block of $block_width by $block_height um at ([microns [$outline xMin]], [microns [$outline yMin]]) um"

# Supply pins of the block
# Every shape is listed as net, layer and box in chip coordinates.
set pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq "NULL"} {
        continue
      }
      lappend pins [list [$mterm getName] [[$box getTechLayer] getName] \
        [expr {[$box xMin] + [$outline xMin]}] [expr {[$box yMin] + [$outline yMin]}] \
        [expr {[$box xMax] + [$outline xMin]}] [expr {[$box yMax] + [$outline yMin]}]]
    }
  }
}
set pins [lsort -integer -index 3 $pins]
set pin_layers [lsort -unique [lmap pin $pins {lindex $pin 1}]]
puts "chip: [llength $pins] supply pin shapes of [$master getName] on $pin_layers"

set obstructions {}
foreach box [$master getObstructions] {
  if {[$box getTechLayer] ne "NULL"} {
    dict lappend obstructions [[$box getTechLayer] getName] [list \
      [expr {[$box xMin] + [$outline xMin]}] [expr {[$box yMin] + [$outline yMin]}] \
      [expr {[$box xMax] + [$outline xMin]}] [expr {[$box yMax] + [$outline yMin]}]]
  }
}

# Chip grid
# A ring around the block on TopMetal2 and TopMetal1, and TopMetal2 straps
# in line with the block's straps, whose width, pitch and first net are read
# off its pins. The grid generator stops its straps short of the block.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set strap_layer [lindex $pins 0 1]
lassign [lindex $pins 0] first_net _ _ first_bottom _ first_top
set other_net [expr {$first_net eq "VDD" ? "VSS" : "VDD"}]
set same_net [lsearch -inline -index 0 [lrange $pins 1 end] $first_net]
set next_net [lsearch -inline -index 0 [lrange $pins 1 end] $other_net]
set strap_width [microns [expr {$first_top - $first_bottom}]]
set strap_pitch [microns [expr {[lindex $same_net 3] - $first_bottom}]]
set strap_spacing [microns [expr {[lindex $next_net 3] - $first_top}]]
set strap_offset [microns [expr {($first_bottom + $first_top) / 2 - [$core yMin]}]]
puts "chip: straps on $strap_layer, $strap_width um wide, pitch $strap_pitch um, first $first_net at $strap_offset um"

define_pdn_grid -name chip -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid chip -layers {TopMetal2 TopMetal1} -widths {5 5} -spacings {2 2} -core_offsets {10 10}
add_pdn_stripe -grid chip -layer $strap_layer -width $strap_width -pitch $strap_pitch -spacing $strap_spacing \
  -offset $strap_offset -starts_with [expr {$first_net eq "VDD" ? "POWER" : "GROUND"}] -extend_to_core_ring
add_pdn_connect -grid chip -layers {TopMetal1 TopMetal2}
pdngen

# Joins
# Each block strap is continued at both ends by a chip strap of its width,
# from the chip's strap outside the block to 10 um over the pin's end. The
# join runs in the abstract's corridor from the pin end to the block's edge,
# and any length of it over an obstruction is given in the pin lines below.
set pin_overlap [expr {10 * $units}]
set joins {}
foreach pin $pins {
  lassign $pin name layer x0 y0 x1 y1
  set net [$block findNet $name]
  set west {}
  set east {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer || [$box yMin] > $y0 || [$box yMax] < $y1} {
        continue
      }
      if {[$box xMax] <= [$outline xMin] && ($west eq "" || [$box xMax] > [lindex $west 1])} {
        set west [list [$box xMin] [$box xMax]]
      }
      if {[$box xMin] >= [$outline xMax] && ($east eq "" || [$box xMin] < [lindex $east 0])} {
        set east [list [$box xMin] [$box xMax]]
      }
    }
  }
  if {$west ne ""} {
    lappend joins [list $name $layer [lindex $west 0] $y0 [expr {$x0 + $pin_overlap}] $y1]
  }
  if {$east ne ""} {
    lappend joins [list $name $layer [expr {$x1 - $pin_overlap}] $y0 [lindex $east 1] $y1]
  }
}
set join_wires {}
foreach join $joins {
  lassign $join name layer x0 y0 x1 y1
  if {![dict exists $join_wires $name]} {
    dict set join_wires $name [odb::dbSWire_create [$block findNet $name] ROUTED]
  }
  set wire [dict get $join_wires $name]
  odb::dbSBox_create $wire [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1 STRIPE
}
puts "chip: [llength $joins] joins drawn"

# Grid connectivity
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "chip: grid check $net failed: $message"
  } else {
    puts "chip: grid check $net passed"
  }
}

# Pins reached
# A pin counts as reached where a same-net chip shape lands on it outside the
# block's obstructions of that layer. Where a chip shape crosses those
# obstructions to get there, the length is given.
proc area {rects} {
  set total 0
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    set total [expr {$total + double($x1 - $x0) * ($y1 - $y0)}]
  }
  return $total
}

proc subtract {rects holes} {
  foreach hole $holes {
    lassign $hole hx0 hy0 hx1 hy1
    set pieces {}
    foreach rect $rects {
      lassign $rect x0 y0 x1 y1
      if {$hx0 >= $x1 || $hx1 <= $x0 || $hy0 >= $y1 || $hy1 <= $y0} {
        lappend pieces $rect
        continue
      }
      if {$hy0 > $y0} { lappend pieces [list $x0 $y0 $x1 $hy0] }
      if {$hy1 < $y1} { lappend pieces [list $x0 $hy1 $x1 $y1] }
      set low [expr {max($y0, $hy0)}]
      set high [expr {min($y1, $hy1)}]
      if {$hx0 > $x0} { lappend pieces [list $x0 $low $hx0 $high] }
      if {$hx1 < $x1} { lappend pieces [list $hx1 $low $x1 $high] }
    }
    set rects $pieces
  }
  return $rects
}

set reached 0
foreach pin $pins {
  lassign $pin name layer x0 y0 x1 y1
  set blocked [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
  set landings 0
  set crossed 0.0
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
        continue
      }
      set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set landing [list [expr {max($x0, [$box xMin])}] [expr {max($y0, [$box yMin])}] \
        [expr {min($x1, [$box xMax])}] [expr {min($y1, [$box yMax])}]]
      if {[lindex $landing 0] >= [lindex $landing 2] || [lindex $landing 1] >= [lindex $landing 3]} {
        continue
      }
      if {[area [subtract [list $landing] $blocked]] > 0} {
        incr landings
      }
      set covered [expr {[area [list $shape]] - [area [subtract [list $shape] $blocked]]}]
      set crossed [expr {$crossed + $covered / ($y1 - $y0) / $units}]
    }
  }
  if {$landings > 0} {
    incr reached
  }
  set pin_line "chip: pin %s %s (%s %s %s %s) %s, %d landings free of obstruction, %.3f um of chip strap over obstruction"
  puts [format $pin_line $name $layer [microns $x0] [microns $y0] [microns $x1] [microns $y1] \
    [expr {$landings > 0 ? "reached" : "not reached"}] $landings $crossed]
}
puts "chip: $reached of [llength $pins] supply pin shapes reached"
puts "chip: done"
