# Constraint files by level and mode

TOP_SDC_FUNC := constraints/lsm_top.func.sdc
TOP_SDC_SHIFT := constraints/lsm_top.shift.sdc

BANK_SDC_FUNC := constraints/lsm_bank.func.sdc
BANK_SDC_SHIFT := constraints/lsm_bank.shift.sdc
BANK_BUDGET := constraints/lsm_bank.budget.tcl
