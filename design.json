{
  "top": "requester",
  "files": [
    "rtl/cfg_axil.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/cpl_check.sv",
    "rtl/cpl_path.sv",
    "rtl/desc_fetch.sv",
    "rtl/dword_rotator.sv",
    "rtl/event_fifo.sv",
    "rtl/event_log.sv",
    "rtl/issue_arbiter.sv",
    "rtl/pattern_gen.sv",
    "rtl/payload_compare.sv",
    "rtl/ram_256x128.sv",
    "rtl/regfile_128x64.sv",
    "rtl/regfile_64x64.sv",
    "rtl/req_build.sv",
    "rtl/requester.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/tag_alloc.sv",
    "rtl/thread_engine.sv",
    "rtl/timeout_scan.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "trc_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "scan_clk",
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
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trc_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "requester_tb",
    "files": [
      "tb/requester_tb_pkg.sv",
      "tb/requester_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=ready_toggle +seed=2",
      "+test=two_threads +seed=3",
      "+test=forwarding +seed=4",
      "+test=io_cfg +seed=5",
      "+test=byte_enables +seed=6",
      "+test=timeout +seed=7",
      "+test=descriptors +seed=8",
      "+test=credits +seed=9",
      "+test=resets_core +seed=10",
      "+test=resets_domains +seed=11",
      "+test=faults_events +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/reference.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_request_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "An Introduction to Parameterized Design With VHDL"
    ]
  }
}
