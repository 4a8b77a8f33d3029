{
  "top": "bce_tile",
  "files": [
    "rtl/bce_pkg.sv",
    "rtl/bce_clock_gate.sv",
    "rtl/bce_correlator.sv",
    "rtl/bce_template_bank.sv",
    "rtl/bce_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "bce_tb",
    "files": [
      "rtl/bce_sync.sv",
      "rtl/bce_reset_sync.sv",
      "rtl/bce_sram_512x64.sv",
      "rtl/bce_ingress.sv",
      "rtl/bce_ring_writer.sv",
      "rtl/bce_ring_reader.sv",
      "rtl/bce_scheduler.sv",
      "rtl/bce_feeder.sv",
      "rtl/bce_window.sv",
      "rtl/bce_center.sv",
      "rtl/bce_hold_queue.sv",
      "rtl/bce_hold.sv",
      "rtl/bce_stats.sv",
      "rtl/bce_revision.sv",
      "rtl/bce_regs.sv",
      "rtl/bce_reg_cdc.sv",
      "rtl/bce_top.sv",
      "tb/bce_tb.sv"
    ],
    "instance": "dut.u_tile0",
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=quiet",
      "+test=idle_load",
      "+test=reload",
      "+test=core_reset",
      "+test=guard",
      "+test=backpressure",
      "+test=resets",
      "+test=registers",
      "+test=templates",
      "+test=service"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bce_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/bce_tile/setup.tcl",
    "sdc": [
      "constraints/func/bce_tile.sdc"
    ]
  },
  "goal": {
    "figure": "bench_engine_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}