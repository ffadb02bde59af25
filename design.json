{
  "top": "drongo_ce",
  "files": [
    "rtl/drongo_ce_pkg.sv",
    "rtl/align_merge.sv",
    "rtl/byte_rotator.sv",
    "rtl/chunk_table.sv",
    "rtl/clock_gate.sv",
    "rtl/completion.sv",
    "rtl/descriptor_intake.sv",
    "rtl/drain.sv",
    "rtl/drain_stream.sv",
    "rtl/drongo_ce.sv",
    "rtl/fault_log.sv",
    "rtl/find_first_256.sv",
    "rtl/flop_fifo.sv",
    "rtl/read_issue.sv",
    "rtl/reorder_buffer.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_node.sv",
    "rtl/ring_registers.sv",
    "rtl/ring_stage.sv",
    "rtl/rr_arbiter.sv",
    "rtl/split_cursor.sv",
    "rtl/splitter.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x256.sv",
    "rtl/sync_bit.sv",
    "rtl/sync_handshake.sv",
    "rtl/tag_table.sv",
    "rtl/translation.sv",
    "rtl/write_stage.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "drongo_ce_tb",
    "files": [
      "tb/drongo_ce_tb_pkg.sv",
      "tb/drongo_ce_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=misaligned",
      "+test=faults",
      "+test=unserviced",
      "+test=full_tables",
      "+test=reorder",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=ring",
      "+test=long_latency",
      "+test=fence"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/ref_model.svh",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/flow.sdc"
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
