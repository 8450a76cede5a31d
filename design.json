{
  "top": "rmd_top",
  "files": [
    "rtl/rmd_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/revision_bit.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_64x256.sv",
    "rtl/apb_regs.sv",
    "rtl/config_sync.sv",
    "rtl/tile_ingest.sv",
    "rtl/block_fetch.sv",
    "rtl/reference_builder.sv",
    "rtl/gradient_unit.sv",
    "rtl/lane_scheduler.sv",
    "rtl/prediction_lane.sv",
    "rtl/mode_ranker.sv",
    "rtl/mpm_store.sv",
    "rtl/record_queue.sv",
    "rtl/bus_pipe.sv",
    "rtl/rmd_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "presetn", "active": "low", "sync": true}],
  "bench": {
    "top": "rmd_tb",
    "files": ["tb/rmd_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=b2b",
      "+test=edges",
      "+test=clamp",
      "+test=single",
      "+test=backpressure +seed=3",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_sweep +verilator+rand+reset+2",
      "+test=apb",
      "+test=wide",
      "+test=sof_clear_all"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rmd_model.py",
  "macros": ["fakeram_256x128", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_cycles_per_block", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
