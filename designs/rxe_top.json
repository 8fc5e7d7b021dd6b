{
  "top": "rxe_top",
  "files": [
    "rtl/common/rxe_pkg.sv",
    "rtl/common/rxe_clock_gate.sv",
    "rtl/common/rxe_sram_256x128.sv",
    "rtl/common/rxe_sram_256x64.sv",
    "rtl/common/rxe_sram_64x256.sv",
    "rtl/common/rxe_sync.sv",
    "rtl/parser/*.sv",
    "rtl/slice/*.sv",
    "rtl/top/*.sv"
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
    "sync": false
  },
  "bench": {
    "top": "rxe_tb",
    "files": [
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
      "+test=config",
      "+test=late_load",
      "+test=fences"
    ]
  },
  "spec": null,
  "model": null,
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_64x256",
    "rxe_sensor",
    "rxe_parser",
    "rxe_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rxe_top/config.mk",
    "sdc": [
      "constraints/rxe_top.sdc"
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
