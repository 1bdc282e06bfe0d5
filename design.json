{
  "top": "elaeagnus_brg",
  "files": [
    "rtl/brg_pkg.sv",
    "rtl/brg_gray_count.sv",
    "rtl/brg_sync2.sv",
    "rtl/brg_rst_sync.sv",
    "rtl/brg_clk_gate.sv",
    "rtl/brg_clk_mux.sv",
    "rtl/brg_clk_div2.sv",
    "rtl/brg_sram_512x32.sv",
    "rtl/brg_sram_1024x8.sv",
    "rtl/spi4_rx_decode.sv",
    "rtl/spi4_rx_align.sv",
    "rtl/spi4_rx_queue.sv",
    "rtl/spi4_rx_pack.sv",
    "rtl/spi4_rx.sv",
    "rtl/brg_cdc_fifo.sv",
    "rtl/brg_end_ring.sv",
    "rtl/brg_buf_write.sv",
    "rtl/brg_buffer.sv",
    "rtl/brg_drr_sched.sv",
    "rtl/brg_rd_seq.sv",
    "rtl/ilk_crc24.sv",
    "rtl/ilk_tx_burst.sv",
    "rtl/ilk_fc_rx.sv",
    "rtl/spi4_tx_status.sv",
    "rtl/brg_apb_if.sv",
    "rtl/brg_regs.sv",
    "rtl/elaeagnus_brg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "spi_rclk",
      "period_ns": 12.86,
      "target_ns": 12.86
    },
    {
      "port": "fc_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "spi_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "fc_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "elaeagnus_brg_tb",
    "files": [
      "tb/brg_tb_pkg.sv",
      "tb/spi4_source.sv",
      "tb/spi4_status_monitor.sv",
      "tb/ilk_sink.sv",
      "tb/fc_calendar_driver.sv",
      "tb/apb_master.sv",
      "tb/elaeagnus_brg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 12,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=xoff +seed=1",
      "+test=xoff +seed=2",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=errors",
      "+test=limits",
      "+test=drr",
      "+test=bursts",
      "+test=rate",
      "+test=apb"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/brg_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_egress_payload_bytes_per_cycle",
    "claimed": 15.52
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
