{
  "top": "edec",
  "files": [
    "rtl/edec_pkg.sv",
    "rtl/syntax_pkg.sv",
    "rtl/clk_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/rst_sync.sv",
    "rtl/toggle_crossing.sv",
    "rtl/ctx_ram.sv",
    "rtl/level_ram.sv",
    "rtl/nbr_ram.sv",
    "rtl/fifo_ram.sv",
    "rtl/bs_fifo.sv",
    "rtl/bs_align.sv",
    "rtl/model_update.sv",
    "rtl/model_summary.sv",
    "rtl/bin_dec.sv",
    "rtl/ctx_store.sv",
    "rtl/syntax_step.sv",
    "rtl/bypass_parser.sv",
    "rtl/syntax_seq.sv",
    "rtl/coef_dec.sv",
    "rtl/level_store.sv",
    "rtl/nbr_store.sv",
    "rtl/cg_emit.sv",
    "rtl/out_buffer.sv",
    "rtl/out_stage.sv",
    "rtl/ahb_regs.sv",
    "rtl/edec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ahb_hclk",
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
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "edec_tb",
    "files": [
      "tb/ahb_master.sv",
      "tb/bs_source.sv",
      "tb/stream_sink.sv",
      "tb/edec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case=workload",
      "+test=stalls +case=dense,skip_chroma,levels,take_back +seed=1",
      "+test=wide +case=wide,narrow,edge,template,late_take_back",
      "+test=slice_ends +case=slice_ends,truncated,past_picture",
      "+test=early_end +case=early_end",
      "+test=core_reset +case=reset,reset +seed=4",
      "+test=fabric_reset +case=reset +seed=5",
      "+test=regs +case=reset",
      "+test=toggle_reset,reset_timing +case=reset,reset +seed=8",
      "+test=core_reset_start +case=one_word +seed=9",
      "+test=fabric_reset_start +case=three_word +seed=10",
      "+test=throughput +case=bubble,write_back +stall_limit=60"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/edec_model.py",
  "macros": [
    "fakeram7_64x28",
    "fakeregfile_64x64",
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bin_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Context adaptive binary arithmetic decoding on transport triggered architecture"
    ]
  }
}
