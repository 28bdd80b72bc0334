{
  "top": "lsm_top",
  "files": [
    "build/eco/src/rtl/bank/lsm_bank_pkg.sv",
    "build/eco/src/rtl/common/lsm_clock_gate.sv",
    "build/eco/src/rtl/common/lsm_reset_sync.sv",
    "build/eco/src/rtl/common/lsm_tie_pair.sv",
    "build/eco/src/rtl/bank/lsm_secded_encode.sv",
    "build/eco/src/rtl/bank/lsm_secded_decode.sv",
    "build/eco/src/rtl/bank/lsm_bank_merge.sv",
    "build/eco/src/rtl/bank/lsm_sram_512x64.sv",
    "build/eco/src/rtl/bank/lsm_sram_512x16.sv",
    "build/eco/src/rtl/bank/lsm_bank_queue_copy.sv",
    "build/eco/src/rtl/bank/lsm_bank_queue_voter.sv",
    "build/eco/src/rtl/bank/lsm_bank_queue.sv",
    "build/eco/src/rtl/bank/lsm_bank.sv",
    "build/eco/src/rtl/top/lsm_port_master.sv",
    "build/eco/src/rtl/top/lsm_port_checker.sv",
    "build/eco/src/rtl/top/lsm_skew_line.sv",
    "build/eco/src/rtl/top/lsm_bank_arbiter.sv",
    "build/eco/src/rtl/top/lsm_request_xbar.sv",
    "build/eco/src/rtl/top/lsm_response_xbar.sv",
    "build/eco/src/rtl/top/lsm_retry_ctrl.sv",
    "build/eco/src/rtl/top/lsm_reg_port.sv",
    "build/eco/src/rtl/top/lsm_top.sv"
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
    "sync": false
  },
  "bench": {
    "top": "lsm_tb",
    "files": [
      "build/eco/src/tb/lsm_tb_pkg.sv",
      "build/eco/src/tb/lsm_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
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
  "model": "build/eco/src/model/lsm_ref.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "lsm_bank"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/lsm_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pair_reads_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
