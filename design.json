{
  "top": "tl1_top",
  "files": [
    "rtl/tl1_pkg.sv",
    "rtl/tl1_bank.sv",
    "rtl/tl1_bank_lookup.sv",
    "rtl/tl1_bank_queue.sv",
    "rtl/tl1_clock_gate.sv",
    "rtl/tl1_credit_counter.sv",
    "rtl/tl1_crossbar.sv",
    "rtl/tl1_fill_receiver.sv",
    "rtl/tl1_gated_register.sv",
    "rtl/tl1_install_sequencer.sv",
    "rtl/tl1_join.sv",
    "rtl/tl1_join_store.sv",
    "rtl/tl1_miss_path.sv",
    "rtl/tl1_miss_sender.sv",
    "rtl/tl1_miss_table.sv",
    "rtl/tl1_replay_walker.sv",
    "rtl/tl1_request_pair.sv",
    "rtl/tl1_reset_pipe.sv",
    "rtl/tl1_round_robin.sv",
    "rtl/tl1_sram_data.sv",
    "rtl/tl1_sram_list.sv",
    "rtl/tl1_sram_stage.sv",
    "rtl/tl1_sram_tag.sv",
    "rtl/tl1_staging_buffer.sv",
    "rtl/tl1_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.937,
      "target_ns": 0.937
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tl1_tb",
    "files": [
      "tb/tl1_ref_model.sv",
      "tb/tl1_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4",
      "+test=random +seed=5",
      "+test=pairs",
      "+test=misses",
      "+test=config",
      "+test=reset",
      "+test=model"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/tl1_ref_model.sv",
  "macros": [
    "fakeram7_64x28",
    "fakeram_256x128",
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "tl1_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/tl1_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_quads_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
