{
  "top": "cotillion_mc",
  "files": [
    "rtl/blend_lane.v",
    "rtl/blend_product.v",
    "rtl/booth_partial_product.v",
    "rtl/carry_save_adder.v",
    "rtl/carry_save_level.v",
    "rtl/clock_gate.v",
    "rtl/compound.v",
    "rtl/cotillion_mc.v",
    "rtl/csr.v",
    "rtl/filter_coeff.v",
    "rtl/filter_lane.v",
    "rtl/filter_products.v",
    "rtl/job_queue.v",
    "rtl/park_ctrl.v",
    "rtl/pred_out.v",
    "rtl/prefix_adder.v",
    "rtl/ref_fetch.v",
    "rtl/ref_shuffle.v",
    "rtl/reset_sync.v",
    "rtl/scoreboard.v",
    "rtl/sram_256x128.v",
    "rtl/sram_256x64.v",
    "rtl/strip_walker.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "axil_clk",
      "period_ns": 1.778,
      "target_ns": 1.778
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cotillion_mc_tb",
    "files": [
      "tb/cotillion_mc_tb.v",
      "tb/ref_cache_model.v",
      "tb/axil_master.v"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 12,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=filters",
      "+test=compound",
      "+test=obmc",
      "+test=pieces",
      "+test=vp9",
      "+test=errors",
      "+test=backpressure",
      "+test=core_reset",
      "+test=axil_reset",
      "+test=config"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/predict.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": 92
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
