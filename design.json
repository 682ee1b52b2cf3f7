{
  "top": "grimma_op",
  "files": [
    "rtl/grimma_pkg.sv",
    "rtl/grimma_sync.sv",
    "rtl/grimma_test_mux.sv",
    "rtl/grimma_reset_sync.sv",
    "rtl/grimma_clock_gate.sv",
    "rtl/grimma_keep_buffer.sv",
    "rtl/grimma_core_reset.sv",
    "rtl/grimma_skid_buffer.sv",
    "rtl/grimma_ingress.sv",
    "rtl/grimma_arbiter.sv",
    "rtl/grimma_replay_queue.sv",
    "rtl/grimma_wake_queue.sv",
    "rtl/grimma_free_list.sv",
    "rtl/grimma_tracker.sv",
    "rtl/grimma_snoop_out.sv",
    "rtl/grimma_grant_engine.sv",
    "rtl/grimma_lock_pipeline.sv",
    "rtl/grimma_core.sv",
    "rtl/grimma_pulse_sync.sv",
    "rtl/grimma_event_counter.sv",
    "rtl/grimma_bist_request.sv",
    "rtl/grimma_ahb_frontend.sv",
    "rtl/grimma_registers.sv",
    "rtl/grimma_fabric.sv",
    "rtl/grimma_tap_sync.sv",
    "rtl/grimma_tap.sv",
    "rtl/grimma_bist.sv",
    "rtl/grimma_sram_128x64.sv",
    "rtl/grimma_sram_64x64.sv",
    "rtl/grimma_passthrough.sv",
    "rtl/grimma_op.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "tap_tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "tap_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "grimma_op_tb",
    "files": [
      "tb/grimma_ref_pkg.sv",
      "tb/grimma_op_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=basic",
      "+test=contention",
      "+test=full",
      "+test=errors",
      "+test=resets",
      "+test=counter_restart",
      "+test=bist",
      "+test=tap",
      "+test=regs",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/grimma_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
