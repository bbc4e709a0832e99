{
  "top": "alphorn_mrg",
  "files": [
    "rtl/mrg_sync.sv",
    "rtl/mrg_reset_sync.sv",
    "rtl/mrg_clock_gate.sv",
    "rtl/mrg_sram_1r1w.sv",
    "rtl/mrg_sram_1rw.sv",
    "rtl/mrg_relay.sv",
    "rtl/mrg_csr.sv",
    "rtl/mrg_sensor_if.sv",
    "rtl/mrg_scale.sv",
    "rtl/mrg_lane.sv",
    "rtl/mrg_list_out.sv",
    "rtl/mrg_hyp_in.sv",
    "rtl/mrg_sched.sv",
    "rtl/mrg_commit.sv",
    "rtl/mrg_col_in.sv",
    "rtl/mrg_ctx_hub.sv",
    "rtl/alphorn_mrg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.666667,
      "target_ns": 0.666667
    },
    {
      "port": "axi_clk",
      "period_ns": 1.333333,
      "target_ns": 1.333333
    },
    {
      "port": "sns_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "pix_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "alphorn_mrg_tb",
    "files": [
      "tb/mrg_ref_model.sv",
      "tb/alphorn_mrg_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=rebuild",
      "+test=resets +then=passthrough",
      "+test=axi_sensor +sensor_toggle_ps=100 +sensor_code_ps=3900 +sensor_droop_period=7 +sensor_droop_width=3",
      "+test=ctu_boundary",
      "+test=collision",
      "+test=ports",
      "+test=directed",
      "+test=intake",
      "+test=streams",
      "+test=lifecycle",
      "+test=partitions +ctus=5 +seed=5 +then=random_commits +then_seed=15 +rounds=400 +large_pct=60 +most_requests=32 +longest_gap=20"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/mrg_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "sram_1r1w_128x64",
    "thermal_droop_sensor"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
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
