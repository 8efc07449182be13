{
  "top": "mlsd_tile",
  "files": [
    "rtl/mlsd_clock_gate.sv",
    "rtl/mlsd_sample_store.sv",
    "rtl/mlsd_branch_metrics.sv",
    "rtl/mlsd_acs.sv",
    "rtl/mlsd_survivors.sv",
    "rtl/mlsd_readout.sv",
    "rtl/mlsd_engine.sv",
    "rtl/mlsd_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mlsd_tb",
    "files": [
      "rtl/mlsd_synchronizer.sv",
      "rtl/mlsd_reset_synchronizer.sv",
      "rtl/mlsd_scheduler.sv",
      "rtl/mlsd_sample_spine.sv",
      "rtl/mlsd_decision_tree.sv",
      "rtl/mlsd_output_stage.sv",
      "rtl/mlsd_adaptation.sv",
      "rtl/mlsd_core_registers.sv",
      "rtl/mlsd_ahb_slave.sv",
      "rtl/mlsd.sv",
      "model/mlsd_model.sv",
      "tb/mlsd_channel.sv",
      "tb/mlsd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_tile_0",
    "plusargs": [
      "+test=workload",
      "+test=nominal",
      "+test=gaps",
      "+test=overrun",
      "+test=adapt",
      "+test=registers",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=ahb",
      "+test=noise",
      "+test=ties",
      "+test=residual"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/mlsd_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "sdc/mlsd_tile.func.sdc"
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
