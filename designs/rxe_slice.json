{
  "top": "rxe_slice",
  "files": [
    "rtl/common/rxe_pkg.sv",
    "rtl/common/rxe_clock_gate.sv",
    "rtl/common/rxe_sram_256x128.sv",
    "rtl/common/rxe_sram_256x64.sv",
    "rtl/common/rxe_sync.sv",
    "rtl/slice/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rxe_tb",
    "files": [
      "rtl/common/rxe_sram_64x256.sv",
      "rtl/parser/*.sv",
      "rtl/top/*.sv",
      "tb/rxe_model_pkg.sv",
      "tb/rxe_sensor_stimulus_pkg.sv",
      "tb/rxe_axi_slave.sv",
      "tb/rxe_command_driver.sv",
      "tb/rxe_rx_driver.sv",
      "tb/rxe_status_monitor.sv",
      "tb/rxe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=segment_runs",
      "+test=resets",
      "+test=alarm",
      "+test=digests",
      "+test=headers",
      "+test=tags",
      "+test=slots",
      "+test=backpressure",
      "+test=config"
    ],
    "instance": "dut.u_slice_0"
  },
  "spec": null,
  "model": null,
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rxe_slice/config.mk",
    "sdc": [
      "constraints/rxe_slice.sdc"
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
