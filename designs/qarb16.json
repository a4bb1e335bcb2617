{
  "top": "qarb",
  "files": [
    "rtl/qarb_sync.sv",
    "rtl/qarb_reset_sync.sv",
    "rtl/qarb_clock_gate.sv",
    "rtl/qarb_reset_control.sv",
    "rtl/qarb_async_fifo.sv",
    "rtl/qarb_rename.sv",
    "rtl/qarb_decode.sv",
    "rtl/qarb_state_bank.sv",
    "rtl/qarb_queue.sv",
    "rtl/qarb_port_arbiter.sv",
    "rtl/qarb_scheduler.sv",
    "rtl/qarb_context_bank.sv",
    "rtl/qarb_context_store.sv",
    "rtl/qarb_crossbar.sv",
    "rtl/qarb_output_port.sv",
    "rtl/qarb_status.sv",
    "rtl/qarb.sv"
  ],
  "inc": [],
  "defines": {
    "QARB_NUM_QUEUES": 16
  },
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "fabric_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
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
      "sync": false
    }
  ],
  "bench": {
    "top": "qarb_tb",
    "files": [
      "tb/macros/fakeregfile_128x64.sv",
      "tb/macros/fakeram_256x128.sv",
      "tb/macros/ICGx1_ASAP7_75t_L.sv",
      "model/qarb_model_pkg.sv",
      "tb/qarb_check_pkg.sv",
      "tb/qarb_stimulus_pkg.sv",
      "tb/qarb_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4",
      "+test=rename",
      "+test=errors",
      "+test=disable",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=fabric_abort",
      "+test=priority"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/qarb_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_commands_per_kilocycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
