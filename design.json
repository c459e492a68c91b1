{
  "top": "drq",
  "files": [
    "rtl/drq_sync.sv",
    "rtl/drq_reset_sync.sv",
    "rtl/drq_clock_gate.sv",
    "rtl/drq_acc_ram.sv",
    "rtl/drq_param_ram.sv",
    "rtl/drq_apb.sv",
    "rtl/drq_responder.sv",
    "rtl/drq_delay_line.sv",
    "rtl/drq_accumulate.sv",
    "rtl/drq_requantize.sv",
    "rtl/drq_lane_buffer.sv",
    "rtl/drq_lane.sv",
    "rtl/drq_lane_pair.sv",
    "rtl/drq_sequencer.sv",
    "rtl/drq_param_port.sv",
    "rtl/drq_command.sv",
    "rtl/drq_transpose_control.sv",
    "rtl/drq_writeback.sv",
    "rtl/drq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "drq_tb",
    "files": [
      "tb/drq_model.sv",
      "tb/drq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=hazards",
      "+test=credits",
      "+test=close",
      "+test=groups",
      "+test=resets",
      "+test=apb",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/drq_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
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