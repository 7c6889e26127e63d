{
  "top": "rop_top",
  "files": [
    "rtl/rop_pkg.sv",
    "rtl/rop_top_pkg.sv",
    "rtl/rop_beat_decoder.sv",
    "rtl/rop_clock_gate.sv",
    "rtl/rop_collect.sv",
    "rtl/rop_column_slice.sv",
    "rtl/rop_ingress.sv",
    "rtl/rop_issue.sv",
    "rtl/rop_lane.sv",
    "rtl/rop_lane_blend.sv",
    "rtl/rop_lane_coarse.sv",
    "rtl/rop_lane_read.sv",
    "rtl/rop_lane_resolve.sv",
    "rtl/rop_lane_sample.sv",
    "rtl/rop_lane_settings.sv",
    "rtl/rop_map_decoder.sv",
    "rtl/rop_output_fifo.sv",
    "rtl/rop_regfile.sv",
    "rtl/rop_region_table.sv",
    "rtl/rop_reset.sv",
    "rtl/rop_resolve_sequencer.sv",
    "rtl/rop_scoreboard.sv",
    "rtl/rop_seam.sv",
    "rtl/rop_settings_cdc.sv",
    "rtl/rop_status_cdc.sv",
    "rtl/rop_sync.sv",
    "rtl/rop_tap_rule.sv",
    "rtl/rop_tile_control.sv",
    "rtl/rop_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rop_tb",
    "files": [
      "tb/rop_tb_pkg.sv",
      "tb/rop_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/workload.stim.hex",
      "tests/cases/workload.expect.hex",
      "tests/cases/workload.bank.hex",
      "tests/cases/resets.stim.hex",
      "tests/cases/resets.expect.hex",
      "tests/cases/resets.bank.hex",
      "tests/cases/reset_settings.stim.hex",
      "tests/cases/reset_settings.expect.hex",
      "tests/cases/reset_settings.bank.hex",
      "tests/cases/backpressure.stim.hex",
      "tests/cases/backpressure.expect.hex",
      "tests/cases/backpressure.bank.hex",
      "tests/cases/seams.stim.hex",
      "tests/cases/seams.expect.hex",
      "tests/cases/seams.bank.hex",
      "tests/cases/edges.stim.hex",
      "tests/cases/edges.expect.hex",
      "tests/cases/edges.bank.hex",
      "tests/cases/forwarding.stim.hex",
      "tests/cases/forwarding.expect.hex",
      "tests/cases/forwarding.bank.hex",
      "tests/cases/registers.stim.hex",
      "tests/cases/registers.expect.hex",
      "tests/cases/registers.bank.hex",
      "tests/cases/random_1.stim.hex",
      "tests/cases/random_1.expect.hex",
      "tests/cases/random_1.bank.hex",
      "tests/cases/random_2.stim.hex",
      "tests/cases/random_2.expect.hex",
      "tests/cases/random_2.bank.hex"
    ],
    "seconds": 12,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=reset_settings",
      "+test=backpressure",
      "+test=seams",
      "+test=edges",
      "+test=forwarding",
      "+test=registers",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/rop_model.py",
  "macros": [
    "rop_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rop_top/config.mk",
    "sdc": [
      "constraints/rop_top.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
