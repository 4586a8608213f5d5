{
  "top": "csi_capture",
  "files": [
    "rtl/csi_pkg.sv",
    "rtl/ahb_slave.sv",
    "rtl/bank_arbiter.sv",
    "rtl/bank_crossbar.sv",
    "rtl/bank_pair.sv",
    "rtl/clear_handshake.sv",
    "rtl/clock_gate.sv",
    "rtl/header_decoder.sv",
    "rtl/lane_capture.sv",
    "rtl/lane_merger.sv",
    "rtl/output_fifo.sv",
    "rtl/output_merger.sv",
    "rtl/port_buffer.sv",
    "rtl/port_unpacker.sv",
    "rtl/reg_bridge.sv",
    "rtl/reg_bridge_core.sv",
    "rtl/reg_bridge_hclk.sv",
    "rtl/reg_file.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_2clk_64x64.sv",
    "rtl/sync_bit.sv",
    "rtl/tile_queue.sv",
    "rtl/tile_reader.sv",
    "rtl/write_scheduler.sv",
    "rtl/csi_capture.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "rx_byteclk0",
      "period_ns": 3.2,
      "target_ns": 3.2
    },
    {
      "port": "rx_byteclk1",
      "period_ns": 3.2,
      "target_ns": 3.2
    },
    {
      "port": "rx_byteclk2",
      "period_ns": 3.2,
      "target_ns": 3.2
    },
    {
      "port": "rx_byteclk3",
      "period_ns": 3.2,
      "target_ns": 3.2
    },
    {
      "port": "hclk",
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
      "port": "hresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx3_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "csi_capture_tb",
    "files": [
      "tb/csi_tb_pkg.sv",
      "tb/csi_capture_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=packet_errors",
      "+test=frames",
      "+test=pool",
      "+test=backpressure +seed=1",
      "+test=registers +seed=1",
      "+test=overflow +seed=1",
      "+test=port_reset +seed=1",
      "+test=core_reset +seed=1",
      "+test=all_resets +seed=1",
      "+test=stray_burst,context_write_order,output_rate +seed=1",
      "+test=short_tiles +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/csi_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/csi_capture.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_words_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
