{
  "top": "vperm",
  "files": [
    "rtl/vperm_tile.v",
    "rtl/vperm_bank_arbiter.v",
    "rtl/vperm_bank_map.v",
    "rtl/vperm_clock_gate.v",
    "rtl/vperm_command_queue.v",
    "rtl/vperm_gather.v",
    "rtl/vperm_gather_slot.v",
    "rtl/vperm_output_buffer.v",
    "rtl/vperm_prefetch.v",
    "rtl/vperm_read_port.v",
    "rtl/vperm_skid_buffer.v",
    "rtl/vperm_sram_256x64.v",
    "rtl/vperm_write_queue.v",
    "rtl/vperm.v",
    "rtl/vperm_seq_if.v",
    "rtl/vperm_decode.v",
    "rtl/vperm_scoreboard.v",
    "rtl/vperm_pass_engine.v",
    "rtl/vperm_queue.v",
    "rtl/vperm_cmd_bus.v",
    "rtl/vperm_status_bus.v",
    "rtl/vperm_crossbar.v",
    "rtl/vperm_mask_buffer.v",
    "rtl/vperm_ring_feed.v",
    "rtl/vperm_regs.v",
    "rtl/vperm_ahb_slave.v",
    "rtl/vperm_csr.v",
    "rtl/vperm_sync.v",
    "rtl/vperm_reset_sync.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_i",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "hclk_i",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_ni",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn_i",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vperm_tb",
    "files": [
      "tb/fakeram_256x64.v",
      "tb/vperm_ref.sv",
      "tb/vperm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=slides",
      "+test=gather",
      "+test=compress",
      "+test=reverse",
      "+test=chaining",
      "+test=errors",
      "+test=resets",
      "+test=workload",
      "+test=workload +seed=2",
      "+test=ordering",
      "+test=hazards"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "tb/vperm_ref.sv",
  "macros": [
    "fakeram_256x64",
    "vperm_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "sdc/vperm.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "The RISC-V Vector Extension, version 1.0"
    ]
  }
}
