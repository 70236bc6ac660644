{
  "top": "cqf_top",
  "files": [
    "rtl/cqf_pkg.sv",
    "rtl/cqf_async_fifo.sv",
    "rtl/cqf_clock_gate.sv",
    "rtl/cqf_port.sv",
    "rtl/cqf_reset_sync.sv",
    "rtl/cqf_rf_128x64.sv",
    "rtl/cqf_rf_64x64.sv",
    "rtl/cqf_ring_counter.sv",
    "rtl/cqf_ring_node.sv",
    "rtl/cqf_ring_port_registers.sv",
    "rtl/cqf_sram_256x256.sv",
    "rtl/cqf_sync.sv",
    "rtl/cqf_top.sv",
    "rtl/port_classify.sv",
    "rtl/port_pack.sv",
    "rtl/port_ring.sv",
    "rtl/port_rx_mac.sv",
    "rtl/port_rx_parse.sv",
    "rtl/port_tx_cells.sv",
    "rtl/port_tx_mac.sv",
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
    "rtl/top_timer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "mac0_rx_clk",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    },
    {
      "port": "mac1_rx_clk",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    },
    {
      "port": "mac2_rx_clk",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    },
    {
      "port": "mac3_rx_clk",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    },
    {
      "port": "mac4_rx_clk",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    },
    {
      "port": "mac5_rx_clk",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    },
    {
      "port": "mac6_rx_clk",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    },
    {
      "port": "mac7_rx_clk",
      "period_ns": 2.5597,
      "target_ns": 2.5597
    },
    {
      "port": "mac0_tx_clk",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "mac1_tx_clk",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "mac2_tx_clk",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "mac3_tx_clk",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "mac4_tx_clk",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "mac5_tx_clk",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "mac6_tx_clk",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "mac7_tx_clk",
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
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "mac0_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "mac0_tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "mac1_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "mac1_tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "mac2_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "mac2_tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "mac3_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "mac3_tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "mac4_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "mac4_tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "mac5_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "mac5_tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "mac6_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "mac6_tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "mac7_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "mac7_tx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cqf_tb",
    "files": [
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
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=overrun",
      "+test=stall",
      "+test=offsets",
      "+test=drops",
      "+test=start",
      "+test=fill",
      "+test=links",
      "+test=init",
      "+test=gate",
      "+test=boundary"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cqf_model.py",
  "macros": ["fakeram7_256x256", "fakeregfile_128x64", "fakeregfile_64x64", "cqf_port"],
  "platform": "asap7",
  "flow": {
    "config": "flow/cqf_top/config.mk",
    "sdc": [
      "flow/cqf_top/func.sdc"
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
