{
  "top": "rtu_region",
  "files": [
    "build/rtu_lp/src/rtl/rtu_pkg.sv",
    "build/rtu_lp/src/rtl/rtu_sync.sv",
    "build/rtu_lp/src/rtl/rtu_reset_sync.sv",
    "build/rtu_lp/src/rtl/rtu_clock_gate.sv",
    "build/rtu_lp/src/rtl/rtu_sram_256x64.sv",
    "build/rtu_lp/src/rtl/rtu_filter.sv",
    "build/rtu_lp/src/rtl/rtu_window_sum.sv",
    "build/rtu_lp/src/rtl/rtu_window_cmp.sv",
    "build/rtu_lp/src/rtl/rtu_tile_cfg.sv",
    "build/rtu_lp/src/rtl/rtu_tile.sv",
    "build/rtu_lp/src/rtl/rtu_sample_in.sv",
    "build/rtu_lp/src/rtl/rtu_tower_mask.sv",
    "build/rtu_lp/src/rtl/rtu_pedestal.sv",
    "build/rtu_lp/src/rtl/rtu_ring.sv",
    "build/rtu_lp/src/rtl/rtu_readout.sv",
    "build/rtu_lp/src/rtl/rtu_hit_out.sv",
    "build/rtu_lp/src/rtl/rtu_apb.sv",
    "build/rtu_lp/src/rtl/rtu_regs.sv",
    "build/rtu_lp/src/rtl/rtu_region.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rtu_region_tb",
    "files": [
      "build/rtu_lp/src/tb/rtu_region_check.sv",
      "build/rtu_lp/src/tb/rtu_region_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/rtu_lp/src/tb/vectors"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1 +tower_mask=random",
      "+test=random +seed=2",
      "+test=gaps +seed=3",
      "+test=neighbor+east_lock +seed=4",
      "+test=readout+drain +seed=5",
      "+test=apb +seed=6",
      "+test=resets +seed=7",
      "+test=pedreset +seed=8",
      "+test=phase+tower_mask+lock_phase +seed=9",
      "+test=vectors",
      "+test=scan +seed=10",
      "+test=apb +seed=11 +pclk_ns=3.7"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/rtu_lp/src/model/rtu_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "rtu_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/rtu_region_lp/config.mk",
    "sdc": [
      "constraints/rtu_region_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_crossing",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
