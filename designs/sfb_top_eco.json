{
  "top": "sfb_top",
  "files": [
    "build/eco/src/rtl/sfb_pkg.sv",
    "build/eco/src/rtl/sfb_bin_ram.sv",
    "build/eco/src/rtl/sfb_bin_pipe.sv",
    "build/eco/src/rtl/sfb_hash.sv",
    "build/eco/src/rtl/sfb_draw.sv",
    "build/eco/src/rtl/sfb_bucket.sv",
    "build/eco/src/rtl/sfb_decide.sv",
    "build/eco/src/rtl/sfb_match.sv",
    "build/eco/src/rtl/sfb_part_regs.sv",
    "build/eco/src/rtl/sfb_part_control.sv",
    "build/eco/src/rtl/sfb_part.sv",
    "build/eco/src/rtl/sfb_reset_sync.sv",
    "build/eco/src/rtl/sfb_sync.sv",
    "build/eco/src/rtl/sfb_spine_group.sv",
    "build/eco/src/rtl/sfb_spine.sv",
    "build/eco/src/rtl/sfb_rehash_timer.sv",
    "build/eco/src/rtl/sfb_stat_counter.sv",
    "build/eco/src/rtl/sfb_stats.sv",
    "build/eco/src/rtl/sfb_ahb_slave.sv",
    "build/eco/src/rtl/sfb_reg_block.sv",
    "build/eco/src/rtl/sfb_top.sv"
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
      "build/eco/src/model/sfb_model_pkg.sv",
      "build/eco/src/tb/sfb_tb.sv"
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
      "+test=match",
      "+test=rehash",
      "+test=rehash_stall"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/sfb_model_pkg.sv",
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
