{
  "top": "rtu_tile",
  "files": [
    "rtl/rtu_pkg.sv",
    "rtl/rtu_clock_gate.sv",
    "rtl/rtu_filter.sv",
    "rtl/rtu_window_sum.sv",
    "rtl/rtu_window_cmp.sv",
    "rtl/rtu_tile_cfg.sv",
    "rtl/rtu_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.25,
      "target_ns": 6.25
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
      "rtl/rtu_sync.sv",
      "rtl/rtu_reset_sync.sv",
      "rtl/rtu_sram_256x64.sv",
      "rtl/rtu_sample_in.sv",
      "rtl/rtu_pedestal.sv",
      "rtl/rtu_ring.sv",
      "rtl/rtu_readout.sv",
      "rtl/rtu_hit_out.sv",
      "rtl/rtu_apb.sv",
      "rtl/rtu_regs.sv",
      "rtl/rtu_region.sv",
      "tb/rtu_region_check.sv",
      "tb/rtu_region_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1 +period_ns=6.25",
      "+test=random +seed=2 +period_ns=6.25",
      "+test=gaps +seed=3 +period_ns=6.25",
      "+test=neighbor +seed=4 +period_ns=6.25",
      "+test=readout +seed=5 +period_ns=6.25",
      "+test=apb +seed=6 +period_ns=6.25",
      "+test=resets +seed=7 +period_ns=6.25",
      "+test=pedreset +seed=8 +period_ns=6.25",
      "+test=phase +seed=9 +period_ns=6.25",
      "+test=vectors +period_ns=6.25"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rtu_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/rtu_tile_160/config.mk",
    "sdc": [
      "constraints/rtu_tile_160_func.sdc"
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
