# Phase run of the bound: the workload's steady read phase at the fast corner
[power]
corner = "fast_1p32V_m40C"
from_ns = "read_start_ns"
to_ns = "read_end_ns"
