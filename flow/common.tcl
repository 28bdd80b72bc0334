# Libraries, wire values and checkpoints shared by every stage

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner slow_1p08V_125C
set supply_voltage 1.08

# Views
# The technology and cell views are the flow platform's, which sign-off reads
# too. Its technology LEF names the generated via rules differently from the
# kit's, and a DEF that names the kit's rules cannot be read against it.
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
  global platform corner
  read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
  foreach sram $::env(SRAMS) {
    read_liberty [macro_view $sram lib _$corner.lib]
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
