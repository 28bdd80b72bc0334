# lsm_bank timing view of one corner, and the abstract with the slow one

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/lsm_bank/settings.tcl

# One corner a session: with several loaded, every view takes the slow
# corner's clock-to-output times.
set corner $::env(VIEW_CORNER)
set ::clock_tree_built 1
read_db [stage_path final].odb
read_corner_timing [list $corner]
read_sdc $::env(VIEW_SDC)
read_extracted [stage_path final].spef [list $corner]

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name lsm_bank_$corner $::env(STAGE_DIR)/abstract/lsm_bank_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(STAGE_DIR)/abstract/lsm_bank.lef
}
