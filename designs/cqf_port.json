{
  "top": "cqf_port",
  "files": [
    "rtl/cqf_pkg.sv",
    "rtl/cqf_port.sv",
    "rtl/cqf_async_fifo.sv",
    "rtl/cqf_clock_gate.sv",
    "rtl/cqf_reset_sync.sv",
    "rtl/cqf_ring_counter.sv",
    "rtl/cqf_ring_node.sv",
    "rtl/cqf_sync.sv",
    "rtl/port_classify.sv",
    "rtl/port_pack.sv",
    "rtl/port_ring.sv",
    "rtl/port_rx_mac.sv",
    "rtl/port_rx_parse.sv",
    "rtl/port_tx_cells.sv",
    "rtl/port_tx_mac.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "rx_clk",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    },
    {
      "port": "tx_clk",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cqf_tb",
    "files": [
      "rtl/cqf_rf_128x64.sv",
      "rtl/cqf_rf_64x64.sv",
      "rtl/cqf_ring_port_registers.sv",
      "rtl/cqf_sram_256x256.sv",
      "rtl/cqf_top.sv",
      "rtl/top_buffer.sv",
      "rtl/top_cell_merge.sv",
      "rtl/top_cell_mux.sv",
      "rtl/top_cell_select.sv",
      "rtl/top_bufmgr.sv",
      "rtl/top_dequeue.sv",
      "rtl/top_enqueue.sv",
      "rtl/top_linkram.sv",
      "rtl/top_qman.sv",
      "rtl/top_ring.sv",
      "rtl/top_timer.sv",
      "rtl/macros/fakeram7_256x256.sv",
      "rtl/macros/fakeregfile_128x64.sv",
      "rtl/macros/fakeregfile_64x64.sv",
      "tb/cqf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_port0",
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=overrun",
      "+test=stall",
      "+test=offsets",
      "+test=drops",
      "+test=start",
      "+test=fill",
      "+test=gate",
      "+test=restart_cut",
      "+test=restart_tag",
      "+test=tx_reset_count"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cqf_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/cqf_port/config.mk",
    "sdc": [
      "flow/cqf_port/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fwd_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
