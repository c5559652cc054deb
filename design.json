{
  "top": "trig_top",
  "files": [
    "rtl/trig_pkg.sv",
    "rtl/trig_clock_gate.sv",
    "rtl/trig_port_clock.sv",
    "rtl/trig_sync.sv",
    "rtl/trig_reset_sync.sv",
    "rtl/trig_cfg_word.sv",
    "rtl/trig_metal_revision.sv",
    "rtl/trig_sram_1024x8.sv",
    "rtl/trig_ingress.sv",
    "rtl/trig_stream_delay.sv",
    "rtl/trig_hdr_extract.sv",
    "rtl/trig_mask_cmp.sv",
    "rtl/trig_range_cmp.sv",
    "rtl/trig_type_hit.sv",
    "rtl/trig_cmp_bank.sv",
    "rtl/trig_combiner.sv",
    "rtl/trig_rule_table.sv",
    "rtl/trig_sequencer.sv",
    "rtl/trig_egress.sv",
    "rtl/trig_regfile.sv",
    "rtl/trig_bridge.sv",
    "rtl/trig_ahb_slave.sv",
    "rtl/trig_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "trig_tb",
    "files": [
      "model/trig_model.sv",
      "tb/trig_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=registers +seed=1",
      "+test=arming +seed=1",
      "+test=arming +seed=2",
      "+test=header +seed=1",
      "+test=malformed +seed=1",
      "+test=sequencer +seed=1",
      "+test=sequencer +seed=2",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=limits +seed=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/trig_model.sv",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_8x1024_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/trig_func.sdc"
    ]
  },
  "goal": {
    "figure": "macro_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
