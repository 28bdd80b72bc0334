# Libraries, wire values and checkpoints shared by every stage

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set liberty $::env(LIBERTY_DIR)
set corner slow_1p08V_125C
set supply_voltage 1.08

# Views
# The technology and cell LEF are the flow platform's, which sign-off reads
# too. Its technology LEF names the generated via rules differently from the
# kit's, and a DEF that names the kit's rules cannot be read against it. The
# timing views are the kit's Liberty, linked into LIBERTY_DIR by make views.
proc macro_view {name kind suffix} {
  global kit platform
  set candidate $platform/$kind/$name$suffix
  if {[file exists $candidate]} {
    return $candidate
  }
  return $kit/sg13g2_sram/$kind/$name$suffix
}

proc read_layouts {} {
  global platform
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach sram $::env(SRAMS) {
    read_lef [macro_view $sram lef .lef]
  }
  foreach lef $::env(EXTRA_LEFS) {
    read_lef $lef
  }
}

proc read_timing {} {
  global liberty corner
  read_liberty $liberty/sg13g2_stdcell_$corner.lib
  foreach sram $::env(SRAMS) {
    read_liberty $liberty/${sram}_$corner.lib
  }
  foreach lib $::env(EXTRA_LIBS) {
    read_liberty $lib
  }
}

# Wire estimates from the technology LEF's layer values
proc set_wire_values {} {
  set_wire_rc -signal -layer Metal3
  set_wire_rc -clock -layer Metal4
  set layers $::min_routing_layer-$::max_routing_layer
  set_routing_layers -signal $layers -clock $layers
}

# Stage checkpoints
# The database is for the next stage of this flow, the DEF for the tools
# that cannot read it (pictures, sign-off, the floorplan check).
proc stage_path {stage} {
  file mkdir $::env(STAGE_DIR)/$stage
  return $::env(STAGE_DIR)/$stage/$::env(DESIGN)
}

proc load_stage {stage} {
  read_db [stage_path $stage].odb
  read_timing
  read_sdc $::env(SDC)
  set_wire_values
}

proc save_stage {stage} {
  write_db [stage_path $stage].odb
  write_def [stage_path $stage].def
}

# Units
proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Round up to a whole number of grid steps
proc snap {value grid} {
  return [expr {round(ceil($value / $grid - 1e-9)) * $grid}]
}

# Reports
proc report_stage {title} {
  puts "== $title"
  report_design_area
  report_worst_slack -max
  report_tns
}

# Static IR drop with the tools' default activity, fed over every supply pin
proc report_ir_drop {} {
  set_pdnsim_net_voltage -net VDD -voltage $::supply_voltage
  set_pdnsim_net_voltage -net VSS -voltage 0.0
  analyze_power_grid -net VDD
  analyze_power_grid -net VSS
}

# Routing tracks
# The technology LEF's pitches miss the cells' pin grid, so the signal
# layers get tracks at the cells' own pitches.
set track_pitch_x 0.48
set track_pitch_y 0.42

proc make_routing_tracks {} {
  global track_pitch_x track_pitch_y
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
  }
  make_tracks TopMetal1
  make_tracks TopMetal2
}

# Queries
proc core_site {} {
  foreach lib [[ord::get_db] getLibs] {
    foreach site [$lib getSites] {
      if {[$site getClass] eq "CORE"} {
        return $site
      }
    }
  }
  error "no core site in the libraries"
}

proc matching_ports {patterns} {
  set ports {}
  foreach pattern $patterns {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
    lappend ports {*}[lsort -dictionary $names]
  }
  return $ports
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Standard cell area, with each flop counted as the scan flop it becomes
proc scan_area {insts} {
  set db [ord::get_db]
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[regsub {^sg13g2_dfrbp(q?)_} [$master getName] {sg13g2_sdfrbp\1_} scan_name]} {
      set master [$db findMaster $scan_name]
    }
    set area [expr {$area + [master_area $master]}]
  }
  return $area
}

proc scan_cell_area {} {
  return [scan_area [[ord::get_db_block] getInsts]]
}

proc read_pin_order {file} {
  set pins {}
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
      lappend pins $line
    }
  }
  close $channel
  return $pins
}

# Corners
# The cells' fast views are at -40 C and the SRAMs' at -55 C. A partition has
# one view a corner, named by EXTRA_VIEWS with %s for the corner (slow, typ,
# fast).
set corner_views {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}

proc read_corner_timing {names} {
  global liberty corner_views
  set option {}
  if {[llength $names] > 1} {
    define_corners {*}$names
  }
  foreach name $names {
    if {[llength $names] > 1} {
      set option [list -corner $name]
    }
    lassign [dict get $corner_views $name] cell_suffix sram_suffix
    read_liberty {*}$option $liberty/sg13g2_stdcell_$cell_suffix.lib
    foreach sram $::env(SRAMS) {
      read_liberty {*}$option $liberty/${sram}_$sram_suffix.lib
    }
    foreach view [corner_views_of $name] {
      read_liberty {*}$option $view
    }
  }
}

proc corner_views_of {name} {
  set views {}
  if {[info exists ::env(EXTRA_VIEWS)]} {
    foreach pattern $::env(EXTRA_VIEWS) {
      lappend views [format $pattern $name]
    }
  }
  return $views
}

# Wire estimates from the flow platform's values, which were fitted to
# extraction. The technology LEF's values give about half the capacitance that
# extraction finds, and repairs on them leave long nets slow.
proc set_fitted_wire_values {} {
  source $::platform/setRC.tcl
  set layers $::min_routing_layer-$::max_routing_layer
  set_routing_layers -signal $layers -clock $layers
}

# Extracted wires by corner
# The kit's extraction rules are nominal. Sign-off times the slow corner with
# 12% more capacitance and the fast corner with 12% less, so every repair and
# report after routing reads a copy of the SPEF scaled the same way.
set extraction_scale {slow 1.12 typ 1.0 fast 0.88}

proc scale_spef {source target factor} {
  set input [open $source r]
  set output [open $target w]
  set section header
  while {[gets $input line] >= 0} {
    if {[string index $line 0] eq "*"} {
      set keyword [lindex [split $line] 0]
      switch -- $keyword {
        *D_NET {
          set section net
          set fields [split $line]
          lset fields end [format %.6g [expr {[lindex $fields end] * $factor}]]
          set line [join $fields]
        }
        *CAP {
          set section cap
        }
        *RES - *CONN - *END {
          set section net
        }
      }
    } elseif {$section eq "cap" && [llength [split $line]] >= 3} {
      set fields [split $line]
      lset fields end [format %.6g [expr {[lindex $fields end] * $factor}]]
      set line [join $fields]
    }
    puts $output $line
  }
  close $input
  close $output
}

proc read_extracted {spef names} {
  foreach name $names {
    set scaled [file rootname $spef]_$name.spef
    scale_spef $spef $scaled [dict get $::extraction_scale $name]
    if {[llength $names] > 1} {
      read_spef -corner $name $scaled
    } else {
      read_spef $scaled
    }
  }
}

proc load_stage_corners {stage names} {
  read_db [stage_path $stage].odb
  read_corner_timing $names
  read_sdc $::env(SDC)
  set_fitted_wire_values
}

# Clock arrival at a pin, midway between early and late, rising edge
proc clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

# Clock pin of an SRAM or a partition
proc is_macro_pin {pin} {
  set master [[ord::get_db] findMaster [get_property [$pin instance] ref_name]]
  return [expr {$master ne "NULL" && [$master isBlock]}]
}

# Mean, earliest and latest clock arrival over the flops
proc flop_clock_arrivals {scene} {
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![is_macro_pin $pin]} {
      lappend arrivals [clock_arrival $pin $scene]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  return [list $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# SRAM clock arrivals against the flops' mean; returns the least advance of
# each scene
proc report_sram_clock_advance {scenes} {
  set sram_pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[is_macro_pin $pin]} {
      lappend sram_pins $pin
    }
  }
  set least {}
  foreach scene $scenes {
    lassign [flop_clock_arrivals $scene] mean earliest latest
    puts [format "clock: %s flops at %.3f to %.3f ns, mean %.3f ns, spread %.3f ns" \
      $scene $earliest $latest $mean [expr {$latest - $earliest}]]
    set advances {}
    foreach pin $sram_pins {
      set arrival [clock_arrival $pin $scene]
      lappend advances [expr {$mean - $arrival}]
      puts [format "clock: %s %s at %.3f ns, %.3f ns ahead of the flops' mean" \
        $scene [get_full_name $pin] $arrival [lindex $advances end]]
    }
    dict set least $scene [tcl::mathfunc::min {*}$advances]
  }
  return $least
}

# Clock latency inside a partition, from the clock tree path of its timing
# view at the slew on its clock pin: max for the flops, min for the SRAMs
proc view_clock_latency {file pin kind slew} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin\")" $text]
  set arc [string first "timing_type : ${kind}_clock_tree_path;" $text $start]
  if {$start < 0 || $arc < 0
      || ![regexp -start $arc {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values]
      || ![regexp [format {lu_table_template\(%s\) \{[^\}]*index_1\("([^"]*)"\)} $template] $text -> slews]} {
    error "no ${kind}_clock_tree_path at $pin in $file"
  }
  set slews [split $slews ,]
  set values [split $values ,]
  set last [expr {[llength $slews] - 1}]
  set slew [expr {min(max($slew, [lindex $slews 0]), [lindex $slews $last])}]
  for {set i 0} {$i < $last - 1 && $slew > [lindex $slews [expr {$i + 1}]]} {incr i} {}
  set low [lindex $slews $i]
  set high [lindex $slews [expr {$i + 1}]]
  set share [expr {($slew - $low) / ($high - $low)}]
  return [expr {[lindex $values $i] + $share * ([lindex $values [expr {$i + 1}]] - [lindex $values $i])}]
}

# Buffer tree below a net: nets, levels and largest fanout
proc buffer_tree {net {depth 0}} {
  set loads 0
  set nets 1
  set deepest $depth
  set widest 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lassign [buffer_tree [$output getNet] [expr {$depth + 1}]] child_nets child_depth child_widest
        incr nets $child_nets
        set deepest [expr {max($deepest, $child_depth)}]
        set widest [expr {max($widest, $child_widest)}]
      }
    }
  }
  return [list $nets $deepest [expr {max($widest, $loads)}]]
}

# Partition clocks: the arrival at each partition's clock pin, and at its
# flops and SRAMs by the clock tree paths of its view
proc partition_clock_arrivals {scene} {
  set view [lindex [corner_views_of $scene] 0]
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![is_macro_pin $pin]} {
      continue
    }
    set name [lindex [split [get_full_name $pin] /] end]
    set slew [get_property $pin slew_max_rise]
    set arrival [clock_arrival $pin $scene]
    lappend arrivals [list $pin $arrival \
      [expr {$arrival + [view_clock_latency $view $name max $slew]}] \
      [expr {$arrival + [view_clock_latency $view $name min $slew]}]]
  }
  return $arrivals
}

proc mean_partition_flop_arrival {scene} {
  set sum 0.0
  set arrivals [partition_clock_arrivals $scene]
  foreach entry $arrivals {
    set sum [expr {$sum + [lindex $entry 2]}]
  }
  return [expr {$sum / [llength $arrivals]}]
}

# Insertion delay to the top's flops and into the partitions; returns the
# latest arrival of each scene
proc report_partition_clocks {scenes} {
  set latest {}
  foreach scene $scenes {
    lassign [flop_clock_arrivals $scene] mean earliest last
    puts [format "clock: %s top flops at %.3f to %.3f ns, mean %.3f ns" $scene $earliest $last $mean]
    foreach entry [partition_clock_arrivals $scene] {
      lassign $entry pin arrival flops srams
      puts [format "clock: %s %s at %.3f ns, its flops at %.3f ns and its SRAMs at %.3f ns" \
        $scene [get_full_name $pin] $arrival $flops $srams]
      set last [expr {max($last, $flops, $srams)}]
    }
    dict set latest $scene $last
  }
  return $latest
}
