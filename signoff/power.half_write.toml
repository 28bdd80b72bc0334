# Phase run of the bound: the workload's steady half write phase at the fast corner
[power]
corner = "fast_1p32V_m40C"
from_ns = "half_write_start_ns"
to_ns = "half_write_end_ns"
