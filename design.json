{
  "top": "rxe_cluster",
  "files": [
    "rtl/common/rxe_clock_gate.sv",
    "rtl/common/rxe_regfile_128x64.sv",
    "rtl/common/rxe_reset_synchronizer.sv",
    "rtl/common/rxe_sram_256x64.sv",
    "rtl/common/rxe_synchronizer.sv",
    "rtl/engine/rxe_class_filter.sv",
    "rtl/engine/rxe_correlation_unit.sv",
    "rtl/engine/rxe_engine.sv",
    "rtl/engine/rxe_engine_ingress.sv",
    "rtl/engine/rxe_engine_tables.sv",
    "rtl/engine/rxe_event_queue.sv",
    "rtl/engine/rxe_history_buffer.sv",
    "rtl/engine/rxe_packet_ring.sv",
    "rtl/engine/rxe_repetition_checker.sv",
    "rtl/engine/rxe_string_detector.sv",
    "rtl/engine/rxe_trigger_record.sv",
    "rtl/cluster/rxe_alert_log.sv",
    "rtl/cluster/rxe_cluster.sv",
    "rtl/cluster/rxe_hit_counters.sv",
    "rtl/cluster/rxe_register_bank.sv",
    "rtl/cluster/rxe_register_port.sv",
    "rtl/cluster/rxe_table_loader.sv",
    "rtl/cluster/rxe_verdict_spine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.22,
      "target_ns": 1.22
    },
    {
      "port": "clk_reg",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rxe_cluster_tb",
    "files": [
      "tb/rxe_model_pkg.sv",
      "tb/rxe_cluster_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=directed",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=tables",
      "+test=burst",
      "+test=counters",
      "+test=alerts",
      "+test=scan",
      "+test=random",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/rxe_model_pkg.sv",
  "macros": [
    {
      "name": "rxe_engine",
      "model": "rtl/engine/rxe_engine.sv"
    },
    {
      "name": "fakeram_256x64",
      "model": "models/fakeram_256x64.v"
    },
    {
      "name": "fakeregfile_128x64",
      "model": "models/fakeregfile_128x64.v"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rxe_cluster/rules.mk",
    "sdc": [
      "constraints/rxe_cluster.sdc"
    ]
  },
  "goal": {
    "figure": "cluster_gbps_at_847mhz",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/specification.rst",
      "doc/interface.rst",
      "Hardware Implementation for Scalable Lookahead Regular Expression Detection, sections II and III"
    ]
  }
}
