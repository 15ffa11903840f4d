{
  "top": "dmu",
  "files": [
    "rtl/dmu_pkg.sv",
    "rtl/dmu_clock_gate.sv",
    "rtl/dmu_reset_sync.sv",
    "rtl/dmu_sync.sv",
    "rtl/dmu_multiples.sv",
    "rtl/dmu_decimal_adder.sv",
    "rtl/dmu_accumulator.sv",
    "rtl/dmu_table.sv",
    "rtl/dmu_lane.sv",
    "rtl/dmu_unpack.sv",
    "rtl/dmu_credit.sv",
    "rtl/dmu_front.sv",
    "rtl/dmu_order_queue.sv",
    "rtl/dmu_collector.sv",
    "rtl/dmu_counters.sv",
    "rtl/dmu_ring.sv",
    "rtl/dmu.sv"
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
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "dmu_tb",
    "files": [
      "tb/dmu_model_pkg.sv",
      "tb/dmu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/dmu_products.memh"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=operands +seed=3",
      "+test=backpressure_f1 +seed=4",
      "+test=enables_f2 +seed=5",
      "+test=lanes_f3 +seed=6",
      "+test=spacing_f4 +seed=7",
      "+test=reset_f5 +seed=8",
      "+test=ring_reset_f7 +seed=9",
      "+test=random +seed=11",
      "+test=random +seed=12",
      "+test=review_r +seed=13"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/dmu_model_pkg.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design of Optimized Conditional Speculative Decimal Adders"
    ]
  }
}
