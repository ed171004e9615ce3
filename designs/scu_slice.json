{
  "top": "scu_slice",
  "files": [
    "rtl/common/scu_pkg.sv",
    "rtl/common/scu_clock_gate.sv",
    "rtl/common/scu_clock_mux.sv",
    "rtl/common/scu_modadd.sv",
    "rtl/common/scu_modmul.sv",
    "rtl/common/scu_modreduce.sv",
    "rtl/common/scu_modsub.sv",
    "rtl/common/scu_sram_128x64.sv",
    "rtl/common/scu_sram_256x128.sv",
    "rtl/common/scu_sync.sv",
    "rtl/slice/scu_slice_pkg.sv",
    "rtl/slice/scu_accum.sv",
    "rtl/slice/scu_eval.sv",
    "rtl/slice/scu_extend.sv",
    "rtl/slice/scu_fold.sv",
    "rtl/slice/scu_pack.sv",
    "rtl/slice/scu_slice.sv",
    "rtl/slice/scu_slice_ctrl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [],
  "bench": {
    "top": "scu_top_tb",
    "files": [
      "rtl/top/scu_async_fifo.sv",
      "rtl/top/scu_core_reset_sync.sv",
      "rtl/top/scu_engine.sv",
      "rtl/top/scu_final.sv",
      "rtl/top/scu_link.sv",
      "rtl/top/scu_link_flush.sv",
      "rtl/top/scu_link_load.sv",
      "rtl/top/scu_link_result.sv",
      "rtl/top/scu_link_transcript.sv",
      "rtl/top/scu_mask.sv",
      "rtl/top/scu_reg_if.sv",
      "rtl/top/scu_revision_bit.sv",
      "rtl/top/scu_reset_ctrl.sv",
      "rtl/top/scu_sum.sv",
      "rtl/top/scu_top.sv",
      "sim/scu_pll_sim_pkg.sv",
      "sim/scu_pll_model.sv",
      "sim/fakeram7_128x64.sv",
      "tb/scu_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=reset_minimum +seed=1",
      "+test=reset_minimum +seed=2",
      "+test=workload",
      "+test=repetitions",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=reset_alone +seed=1",
      "+test=reset_alone +seed=2",
      "+test=abort",
      "+test=pll_loss",
      "+test=conflicts",
      "+test=abort_timing"
    ],
    "instance": "dut.u_slice0",
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/scu_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/scu_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}