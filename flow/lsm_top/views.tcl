# lsm_top timing view of one corner, and the abstract with the slow one

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/lsm_top/settings.tcl

# One corner a session, with the partitions timed by their view of the same
# corner. With several corners loaded, every view takes the slow corner's
# clock-to-output times.
set corner $::env(VIEW_CORNER)
set ::clock_tree_built 1
read_db [stage_path final].odb
read_corner_timing [list $corner]
read_sdc $::env(VIEW_SDC)

# Parasitics of the corner as sign-off extracted them, the same file that is
# handed over with the view
read_spef $::env(VIEW_SPEF)

report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
write_timing_model -library_name lsm_top_$corner $::env(STAGE_DIR)/abstract/lsm_top_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(STAGE_DIR)/abstract/lsm_top.lef
}
