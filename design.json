{
  "top": "capture_aligner",
  "files": [
    "rtl/ca_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_nor.sv",
    "rtl/clock_root_mux.sv",
    "rtl/clock_buffer.sv",
    "rtl/sync_bits.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_2048x39.sv",
    "rtl/sram_256x64.sv",
    "rtl/ingress_fifo.sv",
    "rtl/frame_parser.sv",
    "rtl/line_packer.sv",
    "rtl/line_bank.sv",
    "rtl/camera_lane.sv",
    "rtl/burst_scheduler.sv",
    "rtl/egress_pipeline.sv",
    "rtl/row_merger.sv",
    "rtl/embedded_store.sv",
    "rtl/clock_reset.sv",
    "rtl/axi_regs.sv",
    "rtl/event_counters.sv",
    "rtl/ts_bridge.sv",
    "rtl/genlock_servo.sv",
    "rtl/trigger_gen.sv",
    "rtl/capture_aligner.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pll_a",
      "period_ns": 0.947,
      "target_ns": 0.947
    },
    {
      "port": "pll_b",
      "period_ns": 1.347,
      "target_ns": 1.347
    },
    {
      "port": "rx_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "ts_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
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
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ts_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "capture_aligner_tb",
    "files": [
      "tb/models/sram_fault_pkg.sv",
      "model/ca_model_pkg.sv",
      "tb/ca_tb_pkg.sv",
      "tb/camera_source.sv",
      "tb/isp_sink.sv",
      "tb/capture_aligner_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload_a",
      "+test=workload_b",
      "+test=backpressure +seed=1",
      "+test=delays_window",
      "+test=frame_errors",
      "+test=enables",
      "+test=reset_each",
      "+test=reset_all +seed=7",
      "+test=reset_mode_b",
      "+test=servo",
      "+test=store_parity",
      "+test=lost_frame"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/ca_model_pkg.sv",
  "macros": [
    {
      "name": "fakeram7_2048x39",
      "model": [
        "tb/models/fakeram7_2048x39.sv"
      ]
    },
    {
      "name": "fakeram_256x64",
      "model": [
        "tb/models/fakeram_256x64.sv"
      ]
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func_a.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_row_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}