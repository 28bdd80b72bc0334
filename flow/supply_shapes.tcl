# Supply net geometry of a final layout, for the current density check
#
# Instance pins are written with the special wires and vias, because the IR
# solver's grid also runs through the cells' rails and tabs, the SRAMs'
# Metal4 pins and a partition's TopMetal1 pins.

read_db $::env(SHAPES_ODB)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc um {dbu} {
  return [expr {double($dbu) / $::units}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set out [open $::env(SHAPES_OUT) w]
puts $out [join {kind net layer cut_layer top_layer cuts x0 y0 x1 y1 source} \t]

set supply_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supply_nets $net
  }
}
if {[llength $supply_nets] == 0} {
  error "supply_shapes: no POWER or GROUND net in [$block getName]"
}

# Cut count and cut layer of each via definition
set via_cuts [dict create]

foreach net $supply_nets {
  set net_name [$net getName]
  set wires 0
  set vias 0
  set pins 0

  # Special wires and vias
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        puts $out [join [list wire $net_name [[$sbox getTechLayer] getName] - - - \
          {*}[box_um $sbox] [$sbox getWireShapeType]] \t]
        incr wires
        continue
      }
      set via [$sbox getTechVia]
      if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
      }
      set via_name [$via getName]
      if {![dict exists $via_cuts $via_name]} {
        set cut_layer {}
        set cuts 0
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {[$layer getType] eq "CUT"} {
            set cut_layer [$layer getName]
            incr cuts
          }
        }
        if {$cuts == 0} {
          error "supply_shapes: via $via_name has no cut"
        }
        dict set via_cuts $via_name [list $cut_layer $cuts]
      }
      lassign [dict get $via_cuts $via_name] cut_layer cuts
      puts $out [join [list via $net_name [[$via getBottomLayer] getName] $cut_layer \
        [[$via getTopLayer] getName] $cuts {*}[box_um $sbox] $via_name] \t]
      incr vias
    }
  }

  # Instance supply pins
  # Pin boxes are in the master's frame, and the instance's transform
  # places them on the die.
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set transform [$inst getTransform]
    set source [$inst getName]/[[$iterm getMTerm] getName]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box isVia]} {
          error "supply_shapes: $source has a via in its pin, which is not expanded here"
        }
        set layer [$box getTechLayer]
        if {[$layer getType] ne "ROUTING"} {
          continue
        }
        set rect [odb::Rect]
        $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $transform apply $rect
        puts $out [join [list pin $net_name [$layer getName] - - - {*}[box_um $rect] $source] \t]
        incr pins
      }
    }
  }

  puts "supply_shapes: $net_name, $wires wires, $vias vias, $pins pin shapes"
}
close $out
