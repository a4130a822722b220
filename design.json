{
  "top": "shofar_smd",
  "files": [
    "rtl/shofar_pkg.sv",
    "rtl/shofar_smd.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/shift_phase.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_bit.sv",
    "rtl/channel_pipe.sv",
    "rtl/ring_node.sv",
    "rtl/control_registers.sv",
    "rtl/event_counter.sv",
    "rtl/memory_bist.sv",
    "rtl/march_sequencer.sv",
    "rtl/binner.sv",
    "rtl/record_ingest.sv",
    "rtl/bucket_map.sv",
    "rtl/bucket_stage.sv",
    "rtl/stage_output.sv",
    "rtl/sram_stage.sv",
    "rtl/stage_datapath.sv",
    "rtl/sort_engine.sv",
    "rtl/bucket_load.sv",
    "rtl/sort_control.sv",
    "rtl/leaf_fetch.sv",
    "rtl/merge_tree.sv",
    "rtl/merge_node.sv",
    "rtl/record_fifo.sv",
    "rtl/sort_writeback.sv",
    "rtl/sram_sort.sv",
    "rtl/duplicate_mark.sv",
    "rtl/sram_table.sv",
    "rtl/record_output.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "test_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "shofar_smd_tb",
    "files": [
      "sim/macros/fakeram7_64x256.sv",
      "sim/macros/fakeram_256x128.sv",
      "sim/macros/fakeregfile_128x64.sv",
      "model/shofar_model.sv",
      "tb/shofar_smd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=bucket_sizes",
      "+test=flush",
      "+test=duplicates",
      "+test=core_reset +then=reset_offer",
      "+test=ring_reset",
      "+test=ring_handshake",
      "+test=registers",
      "+test=bist +then=bist_twice",
      "+test=shift_load",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/shofar_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc"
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