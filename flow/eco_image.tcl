# Picture of an ECO's cells and rerouted nets

source $::env(FLOW_DIR)/common.tcl

read_layouts
read_def $::env(DEF)
set block [ord::get_db_block]

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/Special Routing/*" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Instances/Physical/*" visible false

# Other wiring is hidden, and highlights are drawn over it: the ECO's cells
# in red, the rerouted and new nets in green
set xs 0
set ys 0
set count 0
set file [open $::env(CELLS)]
foreach name [split [string trim [read $file]] \n] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  gui::highlight_inst $name 4
  set box [$inst getBBox]
  set xs [expr {$xs + [$box xMin]}]
  set ys [expr {$ys + [$box yMin]}]
  incr count
}
close $file
set file [open $::env(NETS)]
foreach name [split [string trim [read $file]] \n] {
  if {[$block findNet $name] ne "NULL"} {
    gui::highlight_net $name 5
  }
}
close $file

# A window of 500 x 160 um around the ECO's cells, kept inside the core
set core [$block getCoreArea]
set x [expr {min(max([microns [expr {$xs / $count}]], [microns [$core xMin]] + 250), [microns [$core xMax]] - 250)}]
set y [expr {min(max([microns [expr {$ys / $count}]], [microns [$core yMin]] + 80), [microns [$core yMax]] - 80)}]
save_image -width $::env(IMAGE_WIDTH) -area [list [expr {$x - 250}] [expr {$y - 80}] [expr {$x + 250}] [expr {$y + 80}]] \
  $::env(IMAGE)
