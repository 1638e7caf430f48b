{
  "top": "snoop_filter",
  "files": [
    "rtl/sf_pkg.sv",
    "rtl/sf_clock_gate.sv",
    "rtl/sf_secded_encode.sv",
    "rtl/sf_secded_decode.sv",
    "rtl/sf_sram_way.sv",
    "rtl/sf_way.sv",
    "rtl/sf_request_queue.sv",
    "rtl/sf_issue.sv",
    "rtl/sf_pipeline.sv",
    "rtl/sf_compare.sv",
    "rtl/sf_plru.sv",
    "rtl/sf_update.sv",
    "rtl/sf_slice_mbist.sv",
    "rtl/sf_slice.sv",
    "rtl/sf_round_robin.sv",
    "rtl/sf_reset.sv",
    "rtl/sf_clock_mux.sv",
    "rtl/sf_ingress_buffer.sv",
    "rtl/sf_egress_buffer.sv",
    "rtl/sf_core_port.sv",
    "rtl/sf_crossbar.sv",
    "rtl/sf_command_buffer.sv",
    "rtl/sf_snoop_fanout.sv",
    "rtl/sf_sram_tracker.sv",
    "rtl/sf_tracker_bank.sv",
    "rtl/sf_tracker.sv",
    "rtl/sf_recovery.sv",
    "rtl/sf_home_port.sv",
    "rtl/sf_sram_log.sv",
    "rtl/sf_config.sv",
    "rtl/sf_top_mbist.sv",
    "rtl/snoop_filter.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "test_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sf_tb",
    "files": [
      "tb/sf_fault_pkg.sv",
      "tb/sf_ref_pkg.sv",
      "tb/sf_core_pkg.sv",
      "tb/sf_tb.sv"
    ],
    "inc": [
      "tests/cases"
    ],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=sharing",
      "+test=allocation",
      "+test=errors",
      "+test=config",
      "+test=backpressure",
      "+test=reset",
      "+test=mbist",
      "+test=mbist_fail",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/sf_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64",
    "fakeram7_64x28",
    "sf_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/snoop_filter/config.mk",
    "sdc": [
      "constraints/snoop_filter_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_requests_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}