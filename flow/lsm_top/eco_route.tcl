# lsm_top functional ECO, routing of the changed nets alone
#
# The router also moves wires of nets that it was not asked to route, the
# clock trunks among them, whatever their wire type. In this session every
# routed net that the ECO did not change is therefore turned into special
# wiring with exactly its present shapes, which the router must keep. Only
# the changed nets are routed, and scripts/eco_splice.py puts their wiring
# into the ECO's DEF. This session reads the DEF, since the same steps on the
# database stopped the router.

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/lsm_top/settings.tcl

read_layouts
read_def $::env(ECO_DIR)/edit/lsm_top.def
set block [ord::get_db_block]

set changed_nets [dict create]
set file [open $::env(ECO_DIR)/edit/lsm_top.nets]
foreach name [split [string trim [read $file]] \n] {
  dict set changed_nets $name 1
}
close $file

# Hold every other net
set held 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed_nets [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special_wire [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $special_wire $via $x $y NONE
    } else {
      odb::dbSBox_create $special_wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco: $held nets held as special wiring, [dict size $changed_nets] to route"

# Room beside the clock nets
# New wires that run beside a clock wire for a long way couple to it and
# delay the clock: in a first trial that made the capture clock of a
# top flop 37 ps later and cost the design's worst flat hold path that much.
# So each clock wire on Metal3 to Metal5 is flanked by obstructions two
# tracks wide for this session, which keep new wires two tracks away.
# Metal2 is left open, because the new cells reach their pins on it.
set clock_layers {Metal3 Metal4 Metal5}
set clearance_tracks 2
set obstructions {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![$net isSpecial]} {
    continue
  }
  foreach special_wire [$net getSWires] {
    foreach box [$special_wire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getName] ni $clock_layers} {
        continue
      }
      set clearance [expr {$clearance_tracks * [$layer getPitch]}]
      if {[$box getDX] >= [$box getDY]} {
        lappend obstructions [odb::dbObstruction_create $block $layer \
          [$box xMin] [expr {[$box yMin] - $clearance}] [$box xMax] [expr {[$box yMax] + $clearance}]]
      } else {
        lappend obstructions [odb::dbObstruction_create $block $layer \
          [expr {[$box xMin] - $clearance}] [$box yMin] [expr {[$box xMax] + $clearance}] [$box yMax]]
      }
    }
  }
}
puts "eco: [llength $obstructions] obstructions beside clock wires"

# Route the changed nets
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -guide_file $::env(ECO_DIR)/route/lsm_top.guide \
  -congestion_report_file $::env(ECO_DIR)/route/lsm_top.congestion.rpt
detailed_route -output_drc $::env(ECO_DIR)/route/lsm_top.drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
check_antennas -report_file $::env(ECO_DIR)/route/lsm_top.antenna.rpt

foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}

# Held nets back to plain nets
# Their special wiring is dropped here, since the DEF cannot write a patch
# of odd width as special wiring, and the splice takes their wiring from the
# edited DEF as it was.
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach special_wire [$net getSWires] {
    odb::dbSWire_destroy $special_wire
  }
  $net clearSpecial
}
write_def $::env(ECO_DIR)/route/lsm_top.def
