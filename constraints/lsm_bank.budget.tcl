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

set bank_budget_set first

proc bank_budget {name} {
    global bank_budget bank_budget_set
    dict get $bank_budget $bank_budget_set $name
}
