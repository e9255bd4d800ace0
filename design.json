{
  "top": "sfb_top",
  "files": [
    "rtl/sfb_pkg.sv",
    "rtl/sfb_bin_ram.sv",
    "rtl/sfb_bin_pipe.sv",
    "rtl/sfb_hash.sv",
    "rtl/sfb_draw.sv",
    "rtl/sfb_bucket.sv",
    "rtl/sfb_decide.sv",
    "rtl/sfb_part_regs.sv",
    "rtl/sfb_part_control.sv",
    "rtl/sfb_part.sv",
    "rtl/sfb_reset_sync.sv",
    "rtl/sfb_sync.sv",
    "rtl/sfb_spine_group.sv",
    "rtl/sfb_spine.sv",
    "rtl/sfb_rehash_timer.sv",
    "rtl/sfb_stat_counter.sv",
    "rtl/sfb_stats.sv",
    "rtl/sfb_ahb_slave.sv",
    "rtl/sfb_reg_block.sv",
    "rtl/sfb_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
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
    "top": "sfb_tb",
    "files": [
      "model/sfb_model_pkg.sv",
      "tb/sfb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=same_word",
      "+test=deep_standing,standing,bucket_deep,penalty_edge,swap_forward,clear_residue",
      "+test=reset_sweep",
      "+test=limits",
      "+test=config",
      "+test=ahb",
      "+test=reset_traffic +seed=1",
      "+test=reset_traffic +seed=2",
      "+test=same_word +seed=4",
      "+test=rehash",
      "+test=rehash_stall"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/sfb_model_pkg.sv",
  "macros": [
    "sfb_part",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/sfb_top/func.sdc"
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
