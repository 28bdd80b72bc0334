# Picture of a stage's DEF, run in the GUI

source $::env(FLOW_DIR)/common.tcl

read_layouts
read_def $::env(DEF)
set block [ord::get_db_block]

# Overview only
# Signal nets stay visible, because hiding them hides their pin markers too.
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Shape Types/Special Routing/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible false

# With routing and cell shapes hidden, the layer colours are left to the pin
# markers, so one colour marks every port whatever its layer.
gui::set_display_controls "Layers/*" color red

# Partitions blue, SRAMs cyan, spare cells and tie pairs yellow, standard
# cells green
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match spare_* [$inst getName]] || [string match *u_revision_bit* [$inst getName]]} {
    gui::highlight_inst [$inst getName] 3
  } elseif {[lsearch -exact $::env(SRAMS) [$master getName]] >= 0} {
    gui::highlight_inst [$inst getName] 2
  } elseif {[$master isBlock]} {
    gui::highlight_inst [$inst getName] 7
  } elseif {[$master getType] eq "CORE"} {
    gui::highlight_inst [$inst getName] 0
  }
}

# Die with room for the pin markers
# The area is given because the GUI's offscreen window has no usable view.
set die [$block getDieArea]
set margin [expr {0.03 * [$die maxDXDY]}]
set area [list [microns [expr {[$die xMin] - $margin}]] [microns [expr {[$die yMin] - $margin}]] \
  [microns [expr {[$die xMax] + $margin}]] [microns [expr {[$die yMax] + $margin}]]]
save_image -width $::env(IMAGE_WIDTH) -area $area $::env(IMAGE)
