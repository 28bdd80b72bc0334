# Cone of a metal-only ECO from the spare islands' cells:
# gatesyn tools/cone.tcl -cell_lib LIB -cells {..} -files {..} -netlist FILE [-top NAME] [-threads N]

set options [dict merge {-threads 4 -top eco_cone} $argv]
foreach key {-cell_lib -cells -files -netlist} {
    if {![dict exists $options $key]} { error "cone.tcl: $key is missing" }
}
set_thread_count [dict get $options -threads]
read_liberty [dict get $options -cell_lib]

# Every cell but the islands' types is barred
set allowed [dict get $options -cells]
set barred {}
foreach cell [get_lib_cells *] {
    set name [get_property $cell name]
    if {[lsearch -exact $allowed $name] < 0} {
        lappend barred $name
    }
}
set_dont_use $barred

read_rtl -top [dict get $options -top] [dict get $options -files]
link_design [dict get $options -top]

# The cone has no clock and its gates sit on spares, so it is built for the
# fewest cells, and no port buffer is allowed for.
set_layout_estimate -no_port_buffers
synthesize -goal area

write_netlist -noattr [dict get $options -netlist]
report_cell_usage
