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

# SRAMs by master and instance name, keyed by the pair that row bit 9 selects
proc find_srams {master_name pattern} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern [$inst getName] -> pair]} {
      dict set found $pair $inst
    }
  }
  if {[lsort [dict keys $found]] ne {0 1}} {
    error "floorplan: expected $master_name for pairs 0 and 1 by $pattern, found pairs [dict keys $found]"
  }
  return $found
}

set data_srams [find_srams $data_sram_master $data_sram_pattern]
set check_srams [find_srams $check_sram_master $check_sram_pattern]
set srams [concat [dict values $data_srams] [dict values $check_srams]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && $inst ni $srams} {
    error "floorplan: block [$inst getName] is neither a data nor a check SRAM"
  }
}

# Cell and SRAM area
set cell_area [scan_cell_area]
set sram_area 0.0
foreach inst $srams {
  set sram_area [expr {$sram_area + [master_area [$inst getMaster]]}]
}

# Outline
set site [core_site]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set core_area [expr {($cell_area + $sram_area) / $utilization}]
set core_width [snap [expr {sqrt($core_area * $aspect_ratio)}] $site_width]
set core_height [snap [expr {$core_area / $core_width}] $row_height]
set margin_x [expr {$core_margin_sites * $site_width}]
set margin_y [expr {$core_margin_rows * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set core_left $margin_x
set core_right [expr {$margin_x + $core_width}]
set core_bottom $margin_y
set core_top [expr {$margin_y + $core_height}]

# SRAM block
set data_master [[dict get $data_srams 0] getMaster]
set check_master [[dict get $check_srams 0] getMaster]
set data_width [microns [$data_master getWidth]]
set check_width [microns [$check_master getWidth]]
set sram_height [microns [$data_master getHeight]]
if {[microns [$check_master getHeight]] != $sram_height} {
  error "floorplan: a row needs data and check SRAMs of one height"
}
set block_width [expr {$data_width + $sram_gap + $check_width}]

# Channel
# Sized for the read capture flops, the pair select in front of them and the
# decoders behind them, spread at the placement density along the SRAM block,
# or for the wires through its mouth, whichever needs more, with a halo on each
# side and whole rows between the halos. Most decoder
# cells are placed in the band beside the output register, and the rows they
# leave free carry the SRAM wires. A region that held them in the channel
# overflowed its routing.

# Cells between the given flops and the next registers or SRAMs, without
# following clock, reset or scan pins
proc logic_cone {insts direction} {
  set seen [dict create]
  foreach inst $insts {
    dict set seen $inst 1
  }
  set cone {}
  set queue $insts
  while {[llength $queue] > 0} {
    set queue [lassign $queue inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"
          || [[$iterm getMTerm] getName] in {CLK RESET_B SCD SCE}} {
        continue
      }
      if {$direction eq "in" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      foreach other [$net getITerms] {
        set next [$other getInst]
        if {$direction eq "in" ? ![$other isOutputSignal] : ![$other isInputSignal]} {
          continue
        }
        if {[dict exists $seen $next] || [[$next getMaster] isSequential]} {
          continue
        }
        dict set seen $next 1
        lappend cone $next
        lappend queue $next
      }
    }
  }
  return $cone
}

set capture_flops {}
foreach inst [$block getInsts] {
  foreach pattern $capture_pattern {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend capture_flops $inst
      break
    }
  }
}
if {[llength $capture_flops] == 0} {
  error "floorplan: no capture flops match $capture_pattern"
}
set select_cells [logic_cone $capture_flops in]
set decode_cells [logic_cone $capture_flops out]
set channel_area [scan_area [concat $capture_flops $select_cells $decode_cells]]
set area_rows [expr {int(ceil($channel_area / ($block_width * $place_density * $row_height) - 1e-9))}]

# Every SRAM input net and every capture flop output leaves the channel through
# its east mouth, along the channel on the two horizontal layers (Metal3 and
# Metal5), of which global routing uses 1 - routing_adjustment.
set mouth_nets {}
foreach inst $srams {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] && [$net getSigType] eq "SIGNAL"} {
      dict set mouth_nets [$net getName] 1
    }
  }
}
foreach inst $capture_flops {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      dict set mouth_nets [[$iterm getNet] getName] 1
    }
  }
}
set track_pitch [microns [[[ord::get_db_tech] findLayer Metal3] getPitchY]]
set wire_height [expr {[dict size $mouth_nets] * $track_pitch / (2 * (1 - $routing_adjustment))}]
set wire_rows [expr {int(ceil($wire_height / $row_height - 1e-9))}]
set channel_rows [expr {max($area_rows, $wire_rows)}]
puts [format "floorplan: channel rows %d for cell area, %d for %d nets through its mouth" \
  $area_rows $wire_rows [dict size $mouth_nets]]

set north_y [expr {$core_bottom + floor(($core_top - $sram_height - $core_bottom) / $row_height) * $row_height}]
set channel_top [expr {$core_bottom + floor(($north_y - $sram_halo - $core_bottom) / $row_height) * $row_height}]
set channel_bottom [expr {$channel_top - $channel_rows * $row_height}]
set south_y [expr {$core_bottom + floor(($channel_bottom - $sram_halo - $sram_height - $core_bottom) / $row_height) * $row_height}]
set channel [expr {$north_y - $south_y - $sram_height}]

# Fit
# The core must hold the block with room east of it for the wires between the
# interface band and the channel, and room south of it for the band.
set opening [expr {$core_right - $core_left - $block_width - $sram_halo}]
set band [expr {$south_y - $sram_halo - $core_bottom}]
puts [format "floorplan: cells %.0f um2, SRAMs %.0f um2" $cell_area $sram_area]
puts [format "floorplan: core %.2f x %.2f um (%.2f:1), die %.2f x %.2f um, utilization %.1f%%" \
  $core_width $core_height [expr {$core_width / $core_height}] $die_width $die_height \
  [expr {100 * ($cell_area + $sram_area) / ($core_width * $core_height)}]]
puts [format "floorplan: channel %.2f um, %d rows for %d capture flops, %d select and %d decode cells (%.0f um2 along %.2f um)" \
  $channel $channel_rows [llength $capture_flops] [llength $select_cells] [llength $decode_cells] \
  $channel_area $block_width]
puts [format "floorplan: SRAM block %.2f x %.2f um, opening %.2f um east of it, band %.2f um below it" \
  $block_width [expr {2 * $sram_height + $channel}] $opening $band]
if {$opening < $sram_clearance || $band < $sram_clearance} {
  error [format "floorplan: at %.1f:1 the core leaves %.1f um east of the SRAM block and %.1f um below it, and needs %.1f um" \
    $aspect_ratio $opening $band $sram_clearance]
}

initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
make_routing_tracks

# SRAM placement
# Both rows have their pins in the channel: the north row upright with its
# pins on its south edge, the south row mirrored. The data SRAM is at the west
# end of each row, so the core east of the block is open from the band to the
# channel.
set check_x [expr {$core_left + [snap [expr {$data_width + $sram_gap}] $site_width]}]
foreach pair {1 0} y [list $north_y $south_y] orientation [list $north_row_orientation $south_row_orientation] {
  foreach inst [list [dict get $data_srams $pair] [dict get $check_srams $pair]] x [list $core_left $check_x] {
    $inst setOrient $orientation
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
  }
}

# Keep-outs
# A halo round every SRAM, with the rows under it cut. The gap between the
# SRAMs of a row is two halos wide, so it takes no cells either.
foreach inst $srams {
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - [dbu $sram_halo], [dbu $core_left])}] \
    [expr {max([$box yMin] - [dbu $sram_halo], [dbu $core_bottom])}] \
    [expr {min([$box xMax] + [dbu $sram_halo], [dbu $core_right])}] \
    [expr {min([$box yMax] + [dbu $sram_halo], [dbu $core_top])}]
}
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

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
