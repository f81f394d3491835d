{
  "top": "nashik_gnn",
  "files": [
    "rtl/gnn_sync.sv",
    "rtl/gnn_reset_sync.sv",
    "rtl/gnn_clock_gate.sv",
    "rtl/gnn_rf_64x64.sv",
    "rtl/gnn_sram_256x34.sv",
    "rtl/gnn_sram_64x256.sv",
    "rtl/gnn_ahb_slave.sv",
    "rtl/gnn_cdc_handshake.sv",
    "rtl/gnn_csr.sv",
    "rtl/gnn_ingest.sv",
    "rtl/gnn_sorter.sv",
    "rtl/gnn_edge_compactor.sv",
    "rtl/gnn_edge_builder.sv",
    "rtl/gnn_sequencer.sv",
    "rtl/gnn_gather.sv",
    "rtl/gnn_mac_array.sv",
    "rtl/gnn_requant.sv",
    "rtl/gnn_dispatch.sv",
    "rtl/gnn_scatter_lane.sv",
    "rtl/gnn_output.sv",
    "rtl/nashik_gnn.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.8888, "target_ns": 0.8888},
    {"port": "clk_fabric", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_fabric_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "nashik_gnn_tb",
    "files": [
      "tb/nashik_gnn_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=b2b",
      "+test=reload",
      "+test=dense",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=fabric_reset",
      "+test=overflow",
      "+test=empty",
      "+test=ahb_errors",
      "+test=backpressure",
      "+test=resets_random"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gnn_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_256x34",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_event_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
