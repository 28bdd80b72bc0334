{
  "top": "lsm_bank",
  "files": [
    "rtl/bank/lsm_bank_pkg.sv",
    "rtl/common/lsm_clock_gate.sv",
    "rtl/bank/lsm_secded_encode.sv",
    "rtl/bank/lsm_secded_decode.sv",
    "rtl/bank/lsm_bank_merge.sv",
    "rtl/bank/lsm_sram_512x64.sv",
    "rtl/bank/lsm_sram_512x16.sv",
    "rtl/bank/lsm_bank_queue_copy.sv",
    "rtl/bank/lsm_bank_queue_voter.sv",
    "rtl/bank/lsm_bank_queue.sv",
    "rtl/bank/lsm_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.7,
      "target_ns": 8.7
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lsm_tb",
    "files": [
      "rtl/common/lsm_reset_sync.sv",
      "rtl/common/lsm_tie_pair.sv",
      "rtl/top/lsm_port_master.sv",
      "rtl/top/lsm_port_checker.sv",
      "rtl/top/lsm_skew_line.sv",
      "rtl/top/lsm_bank_arbiter.sv",
      "rtl/top/lsm_request_xbar.sv",
      "rtl/top/lsm_response_xbar.sv",
      "rtl/top/lsm_retry_ctrl.sv",
      "rtl/top/lsm_reg_port.sv",
      "rtl/top/lsm_top.sv",
      "tb/lsm_tb_pkg.sv",
      "tb/lsm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=halfwrite",
      "+test=mismatch",
      "+test=retry",
      "+test=ecc",
      "+test=reset",
      "+test=phase",
      "+test=cases"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/lsm_ref.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/lsm_bank.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
