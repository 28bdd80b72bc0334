# lsm_bank floorplan: outline, SRAMs, pins and scan flops

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/lsm_bank/settings.tcl

read_layouts
read_timing
read_verilog $::env(NETLIST)
link_design lsm_bank
read_sdc $::env(SDC)

set block [ord::get_db_block]

# Cell and SRAM area
set cell_area [scan_cell_area]
set sram_area 0.0
set data_srams {}
set check_srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set sram_area [expr {$sram_area + [master_area [$inst getMaster]]}]
  if {![regexp {^u_(data|check)(\d+)[./]} [$inst getName] -> role index]} {
    error "floorplan: SRAM [$inst getName] is neither a data nor a check SRAM"
  }
  lappend ${role}_srams [list $index $inst]
}
set data_srams [lsort -integer -index 0 $data_srams]
set check_srams [lsort -integer -index 0 $check_srams]
if {[llength $data_srams] != 2 || [llength $check_srams] != 2} {
  error "floorplan: expected two data and two check SRAMs"
}

# Outline
set site [core_site]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set data_master [[lindex $data_srams 0 1] getMaster]
set check_master [[lindex $check_srams 0 1] getMaster]
set data_width [microns [$data_master getWidth]]
set data_height [microns [$data_master getHeight]]
set check_width [microns [$check_master getWidth]]
set check_height [microns [$check_master getHeight]]

set core_area [expr {($cell_area + $sram_area) / $utilization}]
set core_width [expr {sqrt($core_area * $aspect_ratio)}]
set least_width [expr {2 * $data_width + $sram_data_gap}]
if {$core_width < $least_width} {
  puts "floorplan: the data SRAMs set the width, $least_width um against [format %.1f $core_width] um at $aspect_ratio:1"
  set core_width $least_width
}
set core_width [snap $core_width $site_width]
set core_height [snap [expr {$core_area / $core_width}] $row_height]
set margin_x [expr {$core_margin_sites * $site_width}]
set margin_y [expr {$core_margin_rows * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

puts [format "floorplan: cells %.0f um2, SRAMs %.0f um2" $cell_area $sram_area]
puts [format "floorplan: core %.2f x %.2f um (%.2f:1), die %.2f x %.2f um, utilization %.1f%%" \
  $core_width $core_height [expr {$core_width / $core_height}] $die_width $die_height \
  [expr {100 * ($cell_area + $sram_area) / ($core_width * $core_height)}]]

initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
make_routing_tracks

# SRAMs
# The data SRAMs sit along the far (north) edge with their pins facing south.
# Each check SRAM sits below its partner, mirrored so that its pins face the
# same channel, where the read capture flops go.
set core_left $margin_x
set core_right [expr {$margin_x + $core_width}]
set core_bottom $margin_y
set core_top [expr {$margin_y + $core_height}]
set data_y [expr {$core_bottom + floor(($core_top - $data_height - $core_bottom) / $row_height) * $row_height}]
set check_y [expr {$core_bottom + floor(($data_y - $sram_channel - $check_height - $core_bottom) / $row_height) * $row_height}]

foreach entry $data_srams {
  lassign $entry index inst
  if {$index == 0} {
    set x $core_left
  } else {
    set x [expr {$core_left + floor(($core_right - $data_width - $core_left) / $site_width) * $site_width}]
  }
  $inst setOrient $data_sram_orientation
  $inst setLocation [dbu $x] [dbu $data_y]
  $inst setPlacementStatus FIRM
  set data_x($index) $x
}

foreach entry $check_srams {
  lassign $entry index inst
  set x [expr {$data_x($index) + round(($data_width - $check_width) / 2 / $site_width) * $site_width}]
  $inst setOrient $check_sram_orientation
  $inst setLocation [dbu $x] [dbu $check_y]
  $inst setPlacementStatus FIRM
}

# Keep-outs
# A halo round every SRAM, with the rows under it cut. The strip between
# the data SRAMs is blocked as well, because cells placed there crowd the
# routing at its mouth.
foreach entry [concat $data_srams $check_srams] {
  set box [[lindex $entry 1] getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - [dbu $sram_halo], [dbu $core_left])}] \
    [expr {max([$box yMin] - [dbu $sram_halo], [dbu $core_bottom])}] \
    [expr {min([$box xMax] + [dbu $sram_halo], [dbu $core_right])}] \
    [expr {min([$box yMax] + [dbu $sram_halo], [dbu $core_top])}]
}
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo
set west_box [[lindex $data_srams 0 1] getBBox]
set east_box [[lindex $data_srams 1 1] getBBox]
odb::dbBlockage_create $block [$west_box xMax] [$west_box yMin] [$east_box xMin] [dbu $core_top]

# Pins
# All link, scan, clock and reset pins are on the south edge in the order of
# the pin file. The clock pin is at the middle of the edge, the pins before
# it spread over the west half and those after it over the east half.
set pins [read_pin_order $::env(FLOW_DIR)/$pin_file]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getName] ni $pins} {
    error "floorplan: port [$bterm getName] is missing from $pin_file"
  }
}
set clock_index [lsearch -exact $pins clk]
set west_pins [lrange $pins 0 [expr {$clock_index - 1}]]
set east_pins [lrange $pins [expr {$clock_index + 1}] end]
set middle [expr {$die_width / 2}]
set west_pitch [expr {($middle - $pin_end_margin) / [llength $west_pins]}]
set east_pitch [expr {($middle - $pin_end_margin) / [llength $east_pins]}]

set x $pin_end_margin
foreach pin $west_pins {
  place_pin -pin_name $pin -layer $pin_layer -location [list $x 0] -force_to_die_boundary
  set x [expr {$x + $west_pitch}]
}
place_pin -pin_name clk -layer $pin_layer -location [list $middle 0] -force_to_die_boundary
set x $middle
foreach pin $east_pins {
  set x [expr {$x + $east_pitch}]
  place_pin -pin_name $pin -layer $pin_layer -location [list $x 0] -force_to_die_boundary
}
puts [format "floorplan: %d pins, %.2f um apart west of clk and %.2f um east of it" \
  [llength $pins] $west_pitch $east_pitch]

# Scan flops
swap_scan_flops scan_en

save_stage floorplan
