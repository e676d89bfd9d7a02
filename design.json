{
  "top": "replay_engine",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_or.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_buf.sv",
    "rtl/reset_sync.sv",
    "rtl/rate_mux.sv",
    "rtl/ahb_if.sv",
    "rtl/regs.sv",
    "rtl/ctrl_fsm.sv",
    "rtl/replay_ctrl.sv",
    "rtl/extent_ram.sv",
    "rtl/extent_queue.sv",
    "rtl/issuer.sv",
    "rtl/ingest.sv",
    "rtl/ring_ram.sv",
    "rtl/ring_lane.sv",
    "rtl/ring.sv",
    "rtl/slot_tracker.sv",
    "rtl/walker_read.sv",
    "rtl/walker_parse.sv",
    "rtl/walker_plan.sv",
    "rtl/walker_align.sv",
    "rtl/walker.sv",
    "rtl/pacer.sv",
    "rtl/mac_out.sv",
    "rtl/replay_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk400",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "clk200",
      "period_ns": 1.6,
      "target_ns": 1.6
    },
    {
      "port": "hclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk",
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
      "port": "ahb_hreset_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tb_top",
    "files": [
      "model/replay_model_pkg.sv",
      "tb/tb_env_pkg.sv",
      "tb/tb_ahb_pkg.sv",
      "tb/tb_stream_pkg.sv",
      "tb/tb_host_if.sv",
      "tb/tb_tests_pkg.sv",
      "tb/tb_axi_slave.sv",
      "tb/tb_mac_sink.sv",
      "tb/tb_clock_monitor.sv",
      "tb/tb_top.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": null,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reorder +seed=1",
      "+test=reorder +seed=2",
      "+test=pacing +seed=3",
      "+test=errors +seed=4",
      "+test=rates +seed=5",
      "+test=resets +seed=6",
      "+test=random_start +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=registers +seed=8 +saturation",
      "+test=slots +seed=9",
      "+test=slack +seed=11"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/replay_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/replay_engine_func400.sdc",
      "constraints/replay_engine_func200.sdc",
      "constraints/replay_engine_shift.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
