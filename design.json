{
  "top": "pdma",
  "files": [
    "rtl/pdma_pkg.sv",
    "rtl/pdma.sv",
    "rtl/pdma_cfg_port.sv",
    "rtl/pdma_cfg_reset_bridge.sv",
    "rtl/pdma_clk_buffer.sv",
    "rtl/pdma_clk_or.sv",
    "rtl/pdma_clk_side.sv",
    "rtl/pdma_clock_gate.sv",
    "rtl/pdma_clock_mux.sv",
    "rtl/pdma_clocks.sv",
    "rtl/pdma_cpl_parser.sv",
    "rtl/pdma_doorbell.sv",
    "rtl/pdma_ram_128x64.sv",
    "rtl/pdma_ram_256x32.sv",
    "rtl/pdma_ram_256x64.sv",
    "rtl/pdma_ram_64x256.sv",
    "rtl/pdma_read_arbiter.sv",
    "rtl/pdma_regfile_128x64.sv",
    "rtl/pdma_regs.sv",
    "rtl/pdma_reset_sync.sv",
    "rtl/pdma_rx.sv",
    "rtl/pdma_rx_alloc.sv",
    "rtl/pdma_rx_engine.sv",
    "rtl/pdma_rx_input.sv",
    "rtl/pdma_rx_lru.sv",
    "rtl/pdma_rx_reclaim.sv",
    "rtl/pdma_rx_rings.sv",
    "rtl/pdma_rx_writeback.sv",
    "rtl/pdma_sync.sv",
    "rtl/pdma_sync_clear.sv",
    "rtl/pdma_tx.sv",
    "rtl/pdma_tx_batch_reader.sv",
    "rtl/pdma_tx_descriptor_store.sv",
    "rtl/pdma_tx_doorbell_queue.sv",
    "rtl/pdma_tx_output.sv",
    "rtl/pdma_tx_packet_reader.sv",
    "rtl/pdma_tx_read_splitter.sv",
    "rtl/pdma_tx_slot_table.sv",
    "rtl/pdma_tx_split_measure.sv",
    "rtl/pdma_tx_split_plan.sv",
    "rtl/pdma_tx_tags.sv",
    "rtl/pdma_write_builder.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_g5",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "clk_g4",
      "period_ns": 1.882352,
      "target_ns": 1.882352
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "host_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "clk_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pdma_tb",
    "files": [
      "model/pdma_ref_pkg.sv",
      "tb/pdma_tb_pkg.sv",
      "tb/pdma_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +then=cx_no_bind_reads",
      "+test=latency +then=cx_block_bypass +then2=wr_payload_change",
      "+test=rate_switch +then=cx_one_engine",
      "+test=reset_host +then=cx_no_spacing_unchecked +then2=power_up_enable_set",
      "+test=reset_cfg +then=cx_no_read_ahead",
      "+test=reset_clk",
      "+test=rx_drops +then=rx_burst +then2=rx_ring_hold",
      "+test=rx_chain +then=rx_refill +then2=rx_ring_rate",
      "+test=rx_rotate +then=rx_stale_read",
      "+test=tx_cases +then=cx_no_spacing +then2=tx_read_size_change",
      "+test=random +seed=1 +then=cx_burst_drop_no_takeover",
      "+test=random +seed=2 +then=cx_no_queue_tags"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pdma_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/pdma_fast.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rx_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Packet I/O acceleration technology based on terminal system application (Li Shixing, Yang Hui, Long Yongxing, Liu Sanmao; Microcomputer and Its Applications, 2016)"
    ]
  }
}