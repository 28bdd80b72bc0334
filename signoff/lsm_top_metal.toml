include = "signoff/lsm_top_metal.limits.toml"
design = "eco/design.json"

# Timing views of the partition, one a corner, as they are handed over: the
# layout flow's views, each arc moved to bound the routed partition
[vars]
bank_view_slow = "build/lsm_bank/bound/lsm_bank_slow.lib"
bank_view_typical = "build/lsm_bank/bound/lsm_bank_typ.lib"
bank_view_fast = "build/lsm_bank/bound/lsm_bank_fast.lib"

# Die of release 1.1, the project's own target, inside the locked bound
[[goal]]
figure = "die_area_um2"
max = 6300000

# Release target of the project's own, in every mode and corner
[[goal]]
figure = "setup_slack_ns"
min = 0.10

# The reference netlist is the patched RTL synthesized again. The layout is
# the trial's filled one, with the filled partitions merged.
[files]
synth = "build/eco/synth/lsm_top.v"
def = "build/lsm_top_metal/fill/lsm_top.def"
gds = "build/lsm_top_metal/fill/lsm_top.gds"

# The kit's density rules, as on the base
[decks]
density = true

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

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "build/views/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "build/views/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "build/views/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"
lib = { slow = "build/views/RM_IHPSG13_1P_512x16_c2_bm_bist_slow_1p08V_125C.lib", typical = "build/views/RM_IHPSG13_1P_512x16_c2_bm_bist_typ_1p20V_25C.lib", fast = "build/views/RM_IHPSG13_1P_512x16_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "lsm_bank"
lef = "build/lsm_bank/abstract/lsm_bank.lef"
gds = "build/lsm_bank/fill/lsm_bank.gds"
lib = { slow = "$bank_view_slow", typical = "$bank_view_typical", fast = "$bank_view_fast" }

[[mode]]
name = "func"
sdc = ["constraints/lsm_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lsm_top.shift.sdc"]

# Ports in shift mode keep their functional budgets
[[timing.port]]
name = ["reg_*"]
modes = ["shift"]
input_ns = [0.0, 4.35]
output_ns = [0.0, 4.35]
driver = "sg13g2_buf_2"
load_ff = 50

[[timing.port]]
name = ["p0m_*", "p0c_*", "p1m_*", "p1c_*", "pair_fault*"]
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_2"
load_ff = 10

# Scan ports sit at the east end beside the register port
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 4.35]
output_ns = [0.0, 4.35]
driver = "sg13g2_buf_2"
load_ff = 50

[[timing.port]]
name = ["rst_n", "scan_en"]
driver = "sg13g2_buf_2"

[[timing.port]]
name = ["clk"]
driver = "sg13g2_buf_8"

[[inserted]]
hold = { scan_en = 0, "u_bank*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flops and joins the partitions' chains and the top's flops into eight chains; the RTL ties scan_out low and leaves scan_in open, and ties each partition's scan_in low, which the layout joins into a top chain"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch at the end of each top chain, open while clk is low, ahead of the partition chains that it feeds"

[[allow]]
what = "unread_input"
names = ["reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register of the register port is wider than 17 bits, so write data above bit 16 has no reader (reg_wdata_unused in lsm_top.sv)"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asserted asynchronously at the pin and released through the two-flop synchronizer u_reset_sync"

# Against the filled base, so that its TopMetal1 and TopMetal2 fill is on
# both sides of the comparison
[frozen]
start = "build/lsm_top/fill/lsm_top.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["TopMetal1", "TopMetal2"]
reason = "an ECO in metal alone: spare cells of the base layout take the rebuilt cone and tie cells give the new REVISION bits, so every cell, fill included, keeps its master and place, and only wires, vias and metal fill below TopMetal1 change"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# What the change needs: the 6 REVISION bit nets that move to the other tie
# cell of their pair; for the rebuilt cone, its 6 input nets, which gain a
# spare's pin, the register's old D net, the island's tie-low net that its 5
# spares leave, and 5 new nets (4 inside the cone and its output); and the
# nets whose Metal1, Via1 or Metal2 come within the Metal1 spacing of an
# output pin that the ECO connects, which the router had never reached (3 on
# release 1.5's top, counted then over the whole cell; 2 on release 1.7's,
# which the whole-cell test put at 4). The 6 open nets that the tie pairs
# swap have no wiring and are not counted. One more for the fill: sign-off
# counts the database's fill as one net, and Metal1 to Metal5 are filled
# again around the new wires (22 with the base's fill put on the same
# wiring).
[[goal]]
figure = "nets_rerouted"
max = 23
