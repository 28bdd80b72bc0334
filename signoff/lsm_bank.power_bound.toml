# Current bound of the partition: the fast corner, the steady phase that
# draws the most (make bank-supply runs each), and every SRAM charged one
# more access a cycle at the largest energy of its fast view (108.3347 and
# 30.7463 pJ at 8.7 ns), added to what the workload already gives it
[power]
corner = "fast_1p32V_m40C"
from_ns = "read_start_ns"
to_ns = "read_end_ns"
macro_mw.RM_IHPSG13_1P_512x64_c2_bm_bist = 12.46
macro_mw.RM_IHPSG13_1P_512x16_c2_bm_bist = 3.54
