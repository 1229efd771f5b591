{
  "top": "kaimai_txs",
  "files": [
    "rtl/kaimai_txs.v",
    "rtl/txs_apb_regs.v",
    "rtl/txs_clock_gate.v",
    "rtl/txs_credit_pool.v",
    "rtl/txs_egress_fifo.v",
    "rtl/txs_gearbox.v",
    "rtl/txs_ingress.v",
    "rtl/txs_replay.v",
    "rtl/txs_reset_sync.v",
    "rtl/txs_sched.v",
    "rtl/txs_sram_1p.v",
    "rtl/txs_sram_2p.v",
    "rtl/txs_stamp.v",
    "rtl/txs_sync.v",
    "rtl/txs_vc_queue.v",
    "rtl/txs_wrr_arb.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.1764706,
      "target_ns": 1.1764706
    },
    {
      "port": "tx_clk",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kaimai_txs_tb",
    "files": [
      "build/bench/tb/kaimai_txs_model.sv",
      "build/bench/tb/kaimai_txs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=grant_rate +tx_ns=0.8",
      "+test=credits_weights +seed=3",
      "+test=ack_nack +seed=4",
      "+test=window +seed=5",
      "+test=masks +seed=6",
      "+test=resets +seed=7",
      "+test=reset_min +seed=8",
      "+test=apb +seed=9",
      "+test=random +seed=1 +tx_ns=1.6 +pclk_ns=7.0",
      "+test=random +seed=2 +tx_ns=1.05 +pclk_ns=13.0",
      "+test=counter_clear +seed=10 +limit_us=300"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/bench/tb/kaimai_txs_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/kaimai_txs.sdc"
    ]
  },
  "goal": {
    "figure": "bench_link_load_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
