# Sign-off power: the workload's steady read phase at the typical corner
[power]
from_ns = "read_start_ns"
to_ns = "read_end_ns"
