{
  "top": "tile",
  "files": [
    "rtl/wwmc_pkg.sv",
    "rtl/address_generator.sv",
    "rtl/array_link.sv",
    "rtl/array_load_port.sv",
    "rtl/array_store_port.sv",
    "rtl/bank.sv",
    "rtl/bank_arbiter.sv",
    "rtl/bank_crossbar.sv",
    "rtl/clock_gate.sv",
    "rtl/crossing_source.sv",
    "rtl/crossing_target.sv",
    "rtl/fill_port.sv",
    "rtl/gather_port.sv",
    "rtl/load_engine.sv",
    "rtl/load_fifo.sv",
    "rtl/reset_bypass.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_node.sv",
    "rtl/store_engine.sv",
    "rtl/store_fifo.sv",
    "rtl/sync_cell.sv",
    "rtl/tile.sv",
    "rtl/tile_control.sv",
    "rtl/tile_regs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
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
    "top": "column_tb",
    "files": [
      "rtl/column.sv",
      "rtl/column_control.sv",
      "rtl/column_regs.sv",
      "rtl/crossbar_input_buffer.sv",
      "rtl/gather_crossbar.sv",
      "rtl/net_port.sv",
      "rtl/response_select.sv",
      "rtl/ring_master.sv",
      "rtl/target_arbiter.sv",
      "tb/ref_model_pkg.sv",
      "tb/array_model_pkg.sv",
      "tb/column_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=stream +seed=1",
      "+test=latency +seed=1 +then=fairness",
      "+test=indirect +seed=1",
      "+test=network +seed=1 +then=scan_hold",
      "+test=ring +seed=1",
      "+test=core_reset +seed=1 +then=fill_reset_low",
      "+test=ring_reset +seed=1 +then=reset_alone",
      "+test=both_reset +seed=1 +then=fill_reset_high",
      "+test=restart +seed=1",
      "+test=stalls +seed=1",
      "+test=patterns +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/ref_model_pkg.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_stream_words_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A survey of algorithm and hardware architecture for bilateral filter and application"
    ]
  }
}
