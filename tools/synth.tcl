# Synthesis of one level: gatesyn tools/synth.tcl -top NAME -sdc FILE -cell_lib LIB -out DIR -files {..} [options]

set options [dict merge {
    -threads 4
    -parameters {}
    -blackboxes {}
    -macro_libs {}
    -keep_modules {}
    -tie_cells {}
    -netlist {}
} $argv]
foreach key {-top -sdc -cell_lib -out -files} {
    if {![dict exists $options $key]} { error "synth.tcl: $key is missing" }
}
set top [dict get $options -top]
set out [dict get $options -out]
file mkdir $out
set_thread_count [dict get $options -threads]

# Libraries
# The first Liberty file sets the units, so the cells come first and the
# macros after them.
# Cell views are the kit's slow Liberty that layout and sign-off read too.
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty [dict get $options -cell_lib]
foreach lib [dict get $options -macro_libs] {
    read_liberty $lib
}

# Without the technology LEF the wire estimate falls back to the library's
# wire load model, which more than doubles the cell count on this kit.
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef

# Cells kept out of the netlist
# Scan flops are swapped in by the layout flow, and the clock gates come only
# from the wrapper, so neither is chosen here. The pad cells are not in the
# libraries read, hence -quiet.
set_dont_use -quiet {
    sg13g2_IOPad*
    sg13g2_decap_*
    sg13g2_fill_*
    sg13g2_antennanp
    sg13g2_sighold
    sg13g2_dfrbp_2
    sg13g2_sdf*
    sg13g2_lgcp_1
    sg13g2_dlygate*
    sg13g2_ebufn_*
    sg13g2_einvn_*
}

# Sources
set read_options [list -top $top]
foreach parameter [dict get $options -parameters] {
    lappend read_options -parameter $parameter
}
foreach module [dict get $options -blackboxes] {
    lappend read_options -blackbox $module
}
read_rtl {*}$read_options [dict get $options -files]

# Registers
# Registers keep their names and their polarity, and equal ones are not merged,
# so that the triplicated queue keeps three flops a bit and every register of
# the RTL can be paired by the sign-off checks.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
foreach module [dict get $options -keep_modules] {
    set_keep_hierarchy -ports $module
}

link_design $top

# Instantiated clock gates stay, also where the enable is constant
# The kit's Liberty bars the gate from general use, which would only warn about
# the wrapper's own instances.
unset_dont_use sg13g2_slgcp_1
set gates {}
foreach cell [get_cells -hierarchical *u_gate] {
    if {[get_property $cell ref_name] eq "sg13g2_slgcp_1"} {
        lappend gates $cell
    }
}
if {[llength $gates]} {
    set_dont_touch $gates
}

# Tie cell pairs stay whole
# Both cells of every lsm_tie_pair are kept, so that a metal change can move
# its output to the other one. Without dont_touch the idle cell, which drives
# nothing, is swept (16 fewer cells on the top), and gatesyn counts tie cells
# as plain logic that a rebuild may fold into the gates they feed.
set ties {}
foreach {pattern cell_name} {*u_high sg13g2_tiehi *u_low sg13g2_tielo} {
    foreach cell [get_cells -quiet -hierarchical $pattern] {
        if {[get_property $cell ref_name] eq $cell_name} {
            lappend ties $cell
        }
    }
}
set tie_count [dict get $options -tie_cells]
if {$tie_count ne "" && [llength $ties] != $tie_count} {
    error "synth.tcl: [llength $ties] tie cells of lsm_tie_pair found, $tie_count expected"
}
if {[llength $ties]} {
    set_dont_touch $ties
}

# Constraints
read_sdc -read_dir /opt/signoff [dict get $options -sdc]

synthesize -stages $out/stages

# Results
set netlist [dict get $options -netlist]
if {$netlist eq ""} {
    set netlist $out/$top.v
}
write_netlist $netlist
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_cell_usage -flat > $out/cells_flat.txt
report_estimate > $out/estimate.txt
report_check_types > $out/checks.txt
report_self_check > $out/self_check.txt
write_register_record $out/registers.tsv
