# Partition port budgets, shared by all four bank instances

# Each budget is the delay outside the partition, in ns against the mean clock
# arrival at the partition's registers. The rebudget from flat timing adds a
# set named "rebudget" beside "first", with the flat slack that moved each
# number, and points bank_budget_set at it. The first set stays for the record.

# First budget
# A boundary path of 8.70 ns gives the top 5.0 ns and the partition 3.0 ns,
# each less uncertainty, and keeps the rest as reserve for derate on two clock
# paths that share little of the tree. The partition sees 8.70 - 3.0 = 5.7 ns.
dict set bank_budget first request_input 5.70
dict set bank_budget first response_output 5.70

# The injection positions leave the ERROR_INJECT register at the east end of
# the spine and change only between accesses, so the request budget is ample.
dict set bank_budget first inject_input 5.70

# The synchronized reset leaves a top register and fans out over the spine to
# all four partitions, so it gets the request budget too.
dict set bank_budget first reset_input 5.70

# Scan pins join the top's chains through lockup latches near the partition.
# In functional mode they take the link budgets, and in shift mode a quarter
# of the 40 ns period is left to the partition.
dict set bank_budget first scan_input 5.70
dict set bank_budget first scan_output 5.70
dict set bank_budget first scan_input_shift 30.0
dict set bank_budget first scan_output_shift 30.0

# Rebudget from flat timing
# Flat timing of the routed design (func mode, slow corner, four contexts)
# against the partition's own slack under the first budget. The outside part of
# a path takes the first budget less the slack it left unused; the new budget is
# that time plus 0.5 ns kept for the top, rounded up to 0.05 ns.
#   group      flat slack (worst context)   partition slack   unused
#   request    4.181 (u_bank1)              1.164             3.017
#   injection  6.395 (u_bank0)              1.451             4.944
#   reset      1.499 (u_bank2)              0.612             0.887
#   response   1.490 (u_bank1)              1.744             -0.254
# The response path runs longer outside than first budgeted, so its budget
# grows and the partition gets less of it.
dict set bank_budget rebudget request_input 3.20
dict set bank_budget rebudget inject_input 1.30
dict set bank_budget rebudget reset_input 5.35
dict set bank_budget rebudget response_output 6.50
dict set bank_budget rebudget scan_input 5.70
dict set bank_budget rebudget scan_output 5.70
dict set bank_budget rebudget scan_input_shift 30.0
dict set bank_budget rebudget scan_output_shift 30.0

set bank_budget_set rebudget

proc bank_budget {name} {
    global bank_budget bank_budget_set
    dict get $bank_budget $bank_budget_set $name
}
