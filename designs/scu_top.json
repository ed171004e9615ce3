{
  "top": "scu_top",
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
    "rtl/slice/scu_slice_ctrl.sv",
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
    "rtl/top/scu_modadd_compound.sv",
    "rtl/top/scu_modmul_booth.sv",
    "rtl/top/scu_pll.sv",
    "rtl/top/scu_reg_if.sv",
    "rtl/top/scu_revision_bit.sv",
    "rtl/top/scu_reset_ctrl.sv",
    "rtl/top/scu_sum.sv",
    "rtl/top/scu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "net_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "ref_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "net_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "scu_top_tb",
    "files": [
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
      "+test=reset_alone +seed=1",
      "+test=abort",
      "+test=pll_loss",
      "+test=conflicts",
      "+test=abort_timing",
      "+test=lock_lost",
      "+test=revision"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/scu_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64",
    "scu_pll",
    "scu_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/scu_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sumcheck_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}