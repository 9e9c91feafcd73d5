{
  "top": "frontier_builder",
  "files": [
    "rtl/common/fbb_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/synchronizer.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/partition/bank_partition.sv",
    "rtl/partition/egress_stage.sv",
    "rtl/partition/input_fifo.sv",
    "rtl/partition/partition_counters.sv",
    "rtl/partition/pending_word_buffer.sv",
    "rtl/partition/ring_node.sv",
    "rtl/partition/sub_bank.sv",
    "rtl/partition/subbank_controller.sv",
    "rtl/partition/subbank_queue.sv",
    "rtl/partition/word_emitter.sv",
    "rtl/partition/word_queue.sv",
    "rtl/top/bank_arbiter.sv",
    "rtl/top/egress.sv",
    "rtl/top/egress_lane.sv",
    "rtl/top/egress_merge.sv",
    "rtl/top/egress_queue.sv",
    "rtl/top/event_counter.sv",
    "rtl/top/frontier_builder.sv",
    "rtl/top/ingress.sv",
    "rtl/top/ingress_crossbar.sv",
    "rtl/top/ingress_lane.sv",
    "rtl/top/phase_control.sv",
    "rtl/top/pick_two.sv",
    "rtl/top/reset_control.sv",
    "rtl/top/skid_buffer.sv",
    "rtl/top/spine_station.sv",
    "rtl/top/top_ring_node.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.6667,
      "target_ns": 0.6667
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
    "top": "frontier_builder_tb",
    "files": [
      "tb/frontier_builder_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=coalesce",
      "+test=backpressure +seed=3",
      "+test=commands +status_dropped +dropped_cases=tests/cases +watchdog_ns=200000",
      "+test=reset",
      "+test=ring_reset",
      "+test=r1",
      "+test=window",
      "+test=counters",
      "+test=bound",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/frontier_model.py",
  "macros": [
    "fakeram_256x64",
    "bank_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/frontier_builder/settings.tcl",
    "sdc": [
      "constraints/frontier_builder.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ingress_ids_per_cycle",
    "claimed": 16.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
