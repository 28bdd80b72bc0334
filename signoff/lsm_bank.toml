include = ["signoff/lsm_bank.limits.toml", "signoff/lsm_bank.feed_$orientation.toml", "signoff/$power.toml"]
design = "designs/lsm_bank.json"

# Supply feed and power window
# The partition is fed where the top's TopVia2 join its straps, as placed
# R0 (orientation r0, above the spine) or MX (mx, below it). Sign-off takes
# r0 and the steady read phase, and the power and IR checks run again with
# orientation=mx and with the bound's settings (power=lsm_bank.power_bound).
[vars]
orientation = "r0"
power = "power.signoff"

# The filled layout: metal fill in the DEF, front-end fill in the GDS
[files]
synth = "build/lsm_bank/synth/lsm_bank.v"
def = "build/lsm_bank/fill/lsm_bank.def"
gds = "build/lsm_bank/fill/lsm_bank.gds"

# Density is judged at the top, on the merged GDS. The partition draws no
# TopMetal2, whose straps the top lays across it, so over its own extent the
# global TopMetal2 rule would read 0% and fail by construction. Its fill is
# still held to the main and extra rules here, and the fill stage reports its
# density layer by layer.
[decks]
density = false

# Cell timing views: the kit's Liberty, linked under build/views by make views
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib = "build/views/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = "build/views/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib = "build/views/sg13g2_stdcell_fast_1p32V_m40C.lib"

# Release target of the project's own, in every mode and corner
[[goal]]
figure = "setup_slack_ns"
min = 0.10

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "build/views/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "build/views/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "build/views/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"
lib = { slow = "build/views/RM_IHPSG13_1P_512x16_c2_bm_bist_slow_1p08V_125C.lib", typical = "build/views/RM_IHPSG13_1P_512x16_c2_bm_bist_typ_1p20V_25C.lib", fast = "build/views/RM_IHPSG13_1P_512x16_c2_bm_bist_fast_1p32V_m55C.lib" }

[[mode]]
name = "func"
sdc = ["constraints/lsm_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lsm_bank.shift.sdc"]

# Port budgets, as the partition budget file gives them after the rebudget
[[timing.port]]
name = ["req_*"]
input_ns = [0.0, 3.2]
against = "mean"
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = ["inject_pos*"]
input_ns = [0.0, 1.3]
against = "mean"
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = ["rst_n"]
input_ns = [0.0, 5.35]
against = "mean"
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = ["rsp_*"]
output_ns = [0.0, 6.5]
against = "mean"
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 5.7]
output_ns = [0.0, 5.7]
against = "mean"
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 30.0]
output_ns = [0.0, 30.0]
against = "mean"
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = ["scan_en"]
driver = "sg13g2_buf_2"

[[timing.port]]
name = ["clk"]
driver = "sg13g2_buf_8"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flops and stitches the four chains; the RTL ties scan_out low and leaves scan_in open"
