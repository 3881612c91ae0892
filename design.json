{
  "top": "acq_top",
  "files": [
    "rtl/acq_sync.sv",
    "rtl/acq_reset_sync.sv",
    "rtl/acq_clock_gate.sv",
    "rtl/acq_ram_256x64.sv",
    "rtl/acq_ram_64x28.sv",
    "rtl/acq_capture.sv",
    "rtl/acq_sample_bcast.sv",
    "rtl/acq_code_gen.sv",
    "rtl/acq_replica_xbar.sv",
    "rtl/acq_lane_mag.sv",
    "rtl/acq_lane_peak.sv",
    "rtl/acq_lane.sv",
    "rtl/acq_pass_seq.sv",
    "rtl/acq_detect.sv",
    "rtl/acq_time_search.sv",
    "rtl/acq_ring_node.sv",
    "rtl/acq_results.sv",
    "rtl/acq_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "fe_clk", "period_ns": 61.094, "target_ns": 61.094},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "fe_rst_n", "active": "low", "sync": false},
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "acq_tb",
    "files": [
      "tb/acq_bench_pkg.sv",
      "tb/acq_sample_source.sv",
      "tb/acq_ring_master.sv",
      "tb/acq_result_sink.sv",
      "tb/acq_port_checks.sv",
      "tb/acq_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=passes",
      "+test=bins",
      "+test=backpressure",
      "+test=fe_reset",
      "+test=core_reset",
      "+test=commands",
      "+test=capture_start",
      "+test=ring_cut",
      "+test=power_up +verilator+rand+reset+2 +verilator+seed+7",
      "+test=cold_start +verilator+rand+reset+2 +verilator+seed+97",
      "+test=idle_power_up +verilator+rand+reset+2 +verilator+seed+7"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/acq_model.py",
  "macros": ["fakeram_256x64", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_snapshot_cycles", "claimed": null},
  "lineage": {
    "kind": "own",
    "documents": [
      "Low-Power Galileo/GPS Single-Shot Receiver Architecture for Mobile Terminals",
      "GPS Receiver Architectures and Measurements",
      "The Digital Design and Synthesis of Delay Doppler Maps in GNSS Remote Sensing Receivers"
    ]
  }
}
