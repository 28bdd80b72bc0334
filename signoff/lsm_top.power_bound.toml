# Current bound of the top: the fast corner, the steady phase that draws the
# most (make top-supply runs each), and every partition at the power of the
# partition's own bound, 53.110 mW, rounded up
[power]
corner = "fast_1p32V_m40C"
from_ns = "half_write_start_ns"
to_ns = "half_write_end_ns"
macro_mw.lsm_bank = 53.2
