{
  "top": "gypsum_qm",
  "files": [
    "rtl/qm_pkg.sv",
    "rtl/gypsum_qm.sv",
    "rtl/qm_async_fifo.sv",
    "rtl/qm_clock_gate.sv",
    "rtl/qm_engine.sv",
    "rtl/qm_lane_rx.sv",
    "rtl/qm_lane_tx.sv",
    "rtl/qm_ledger.sv",
    "rtl/qm_ledger_bank.sv",
    "rtl/qm_ledger_fifo.sv",
    "rtl/qm_pool.sv",
    "rtl/qm_request_buffer.sv",
    "rtl/qm_reset_sync.sv",
    "rtl/qm_rf_128x64.sv",
    "rtl/qm_ring.sv",
    "rtl/qm_ring_registers.sv",
    "rtl/qm_saturating_counter.sv",
    "rtl/qm_secded_dec.sv",
    "rtl/qm_secded_enc.sv",
    "rtl/qm_slice.sv",
    "rtl/qm_sram_2048x39.sv",
    "rtl/qm_sram_256x34.sv",
    "rtl/qm_sync.sv",
    "rtl/qm_token.sv",
    "rtl/qm_refresh.sv",
    "rtl/qm_link.sv",
    "rtl/qm_link_window.sv",
    "rtl/qm_link_results.sv",
    "rtl/qm_find_first.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "rx_clk0",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk1",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_clk2",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "tx_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "port": "tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gypsum_qm_tb",
    "files": [
      "tb/qm_ref_model.sv",
      "tb/qm_partner_die.sv",
      "tb/qm_ring_master.sv",
      "tb/gypsum_qm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=reset_core +seed=2",
      "+test=reset_lanes +seed=3",
      "+test=reset_ring +seed=4",
      "+test=linkdown +seed=5",
      "+test=window +seed=6",
      "+test=secded +seed=7",
      "+test=exhaust +seed=8",
      "+test=reject +seed=9",
      "+test=stall +seed=10",
      "+test=empty +seed=11",
      "+test=mixed +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/qm_ref_model.sv",
  "macros": [
    "fakeram7_2048x39",
    "fakeram7_256x34",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/gypsum_qm_900_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "Self-Stabilizing Byzantine Fault-Tolerant Clock Distribution in Grids"
    ]
  }
}
