# Phase run of the bound: the workload's steady full write phase at the fast corner
[power]
corner = "fast_1p32V_m40C"
from_ns = "full_write_start_ns"
to_ns = "full_write_end_ns"
