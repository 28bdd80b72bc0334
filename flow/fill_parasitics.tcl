# Parasitics of a level's final or filled DEF, with its metal fill grounded

source $::env(FLOW_DIR)/common.tcl

read_layouts
read_def $::env(DEF)
set block [ord::get_db_block]

# Metal fill as wires of a ground net
# Extraction passes over fill objects, so each fill shape is moved onto one
# special ground net that no pin joins. Extraction then sees the fill as
# grounded metal beside the signal wires.
set fill_net [odb::dbNet_create $block FILL_GROUND]
$fill_net setSpecial
$fill_net setSigType GROUND
set fill_wire [odb::dbSWire_create $fill_net ROUTED]
set shapes [dict create]
foreach fill [$block getFills] {
  set layer [$fill getTechLayer]
  set rect [$fill getRect]
  odb::dbSBox_create $fill_wire $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] FILLWIRE
  dict incr shapes [$layer getName]
  odb::dbFill_destroy $fill
}
foreach layer [lsort [dict keys $shapes]] {
  puts "fill: $layer [dict get $shapes $layer] shapes on FILL_GROUND"
}
puts "fill: [tcl::mathop::+ 0 {*}[dict values $shapes]] shapes in all, [llength [$block getFills]] fill objects left"
if {[llength [$fill_net getITerms]] || [llength [$fill_net getBTerms]]} {
  error "FILL_GROUND joins a pin"
}

# Cut resistances as extraction reads them
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT"} {
    puts "cut: [$layer getName] [$layer getResistance] ohm"
  }
}

# Extraction with the finish step's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $::env(SPEF)
