{
  "top": "pool",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/tag_ram.sv",
    "rtl/data_ram.sv",
    "rtl/bank_control.sv",
    "rtl/bank_data.sv",
    "rtl/bank_filter.sv",
    "rtl/bank_lanes.sv",
    "rtl/bank_misses.sv",
    "rtl/bank_ports.sv",
    "rtl/bank_replay.sv",
    "rtl/bank_tags.sv",
    "rtl/bank_walker.sv",
    "rtl/pool_bank.sv",
    "rtl/top_ahb_bridge.sv",
    "rtl/top_arbiter.sv",
    "rtl/top_occupancy.sv",
    "rtl/top_registers.sv",
    "rtl/top_response.sv",
    "rtl/top_slice.sv",
    "rtl/top_station.sv",
    "rtl/pool.sv"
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
      "sync": true
    }
  ],
  "bench": {
    "top": "pool_tb",
    "files": [
      "tb/pool_ref.sv",
      "tb/operand_ports.sv",
      "tb/next_level.sv",
      "tb/ahb_master.sv",
      "tb/pool_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=misses",
      "+test=hazards",
      "+test=zero",
      "+test=release",
      "+test=ahb",
      "+test=clk_reset",
      "+test=hclk_reset",
      "+test=copy",
      "+test=copy_clean",
      "+test=spill_wait",
      "+test=random"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/pool_ref.sv",
  "macros": [
    "fakeregfile_32x46",
    "fakeregfile_128x64",
    "pool_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/synth_config.mk",
    "sdc": [
      "constraints/pool.func.sdc"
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
