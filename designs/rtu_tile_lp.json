{
  "top": "rtu_tile",
  "files": [
    "build/rtu_lp/src/rtl/rtu_pkg.sv",
    "build/rtu_lp/src/rtl/rtu_clock_gate.sv",
    "build/rtu_lp/src/rtl/rtu_filter.sv",
    "build/rtu_lp/src/rtl/rtu_window_sum.sv",
    "build/rtu_lp/src/rtl/rtu_window_cmp.sv",
    "build/rtu_lp/src/rtl/rtu_tile_cfg.sv",
    "build/rtu_lp/src/rtl/rtu_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.666,
      "target_ns": 6.666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rtu_region_tb",
    "instance": "dut.u_tile0",
    "files": [
      "build/rtu_lp/src/rtl/rtu_sync.sv",
      "build/rtu_lp/src/rtl/rtu_reset_sync.sv",
      "build/rtu_lp/src/rtl/rtu_sram_256x64.sv",
      "build/rtu_lp/src/rtl/rtu_sample_in.sv",
      "build/rtu_lp/src/rtl/rtu_tower_mask.sv",
      "build/rtu_lp/src/rtl/rtu_pedestal.sv",
      "build/rtu_lp/src/rtl/rtu_ring.sv",
      "build/rtu_lp/src/rtl/rtu_readout.sv",
      "build/rtu_lp/src/rtl/rtu_hit_out.sv",
      "build/rtu_lp/src/rtl/rtu_apb.sv",
      "build/rtu_lp/src/rtl/rtu_regs.sv",
      "build/rtu_lp/src/rtl/rtu_region.sv",
      "build/rtu_lp/src/tb/rtu_region_check.sv",
      "build/rtu_lp/src/tb/rtu_region_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/rtu_lp/src/tb/vectors"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random +seed=2",
      "+test=gaps +seed=3",
      "+test=neighbor +seed=4",
      "+test=readout +seed=5",
      "+test=apb +seed=6",
      "+test=resets +seed=7",
      "+test=pedreset +seed=8",
      "+test=phase +seed=9",
      "+test=vectors",
      "+test=lock_phase+drain +seed=12",
      "+test=east_lock +seed=13"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/rtu_lp/src/model/rtu_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/rtu_tile_lp/config.mk",
    "sdc": [
      "constraints/rtu_tile_func.sdc"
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
