include = "signoff/lsm_bank.limits.toml"
design = "designs/lsm_bank.json"

[files]
synth = "build/lsm_bank/synth/lsm_bank.v"
def = "build/lsm_bank/final/lsm_bank.def"
gds = "build/lsm_bank/final/lsm_bank.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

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
