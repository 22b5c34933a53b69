{
  "top": "dte",
  "files": [
    "rtl/dte_clock_gate.sv",
    "rtl/dte_sync.sv",
    "rtl/dte_reset_sync.sv",
    "rtl/dte_sync_handshake.sv",
    "rtl/dte_sram_64x256.sv",
    "rtl/dte_sram_128x64_2p.sv",
    "rtl/dte_intake.sv",
    "rtl/dte_prefetch.sv",
    "rtl/dte_coalesce.sv",
    "rtl/dte_request.sv",
    "rtl/dte_tag_ring.sv",
    "rtl/dte_rob.sv",
    "rtl/dte_rotator.sv",
    "rtl/dte_packer.sv",
    "rtl/dte_counters.sv",
    "rtl/dte_ahb.sv",
    "rtl/dte.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.8888, "target_ns": 0.8888},
    {"port": "fabric_clk", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "fabric_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "dte_tb",
    "files": ["tb/dte_model.sv", "tb/dte_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=adjacent",
      "+test=mixed",
      "+test=min_rtt",
      "+test=bank_aim",
      "+test=jobs16",
      "+test=small",
      "+test=errors",
      "+test=backpressure",
      "+test=ahb",
      "+test=core_reset",
      "+test=fabric_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/dte_model.sv",
  "macros": ["fakeram7_64x256", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "stream_rate", "claimed": 0.8888},
  "lineage": {"kind": "own", "documents": []}
}
