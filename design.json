{
  "top": "muscovite",
  "files": [
    "rtl/sync_cell.v",
    "rtl/reset_sync.v",
    "rtl/clock_gate.v",
    "rtl/sram_256x128.v",
    "rtl/sram_256x64.v",
    "rtl/twiddle_rom.v",
    "rtl/dmrs_loader.v",
    "rtl/fft_butterfly.v",
    "rtl/fft_control.v",
    "rtl/power_profile.v",
    "rtl/tap_detector.v",
    "rtl/tracker_arithmetic.v",
    "rtl/tap_tracker.v",
    "rtl/tap_state.v",
    "rtl/symbol_sequencer.v",
    "rtl/tap_lane.v",
    "rtl/lane_sum.v",
    "rtl/coef_output.v",
    "rtl/reg_port.v",
    "rtl/reg_bank.v",
    "rtl/muscovite.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_reg",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "muscovite_tb",
    "files": [
      "tb/muscovite_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=2",
      "+test=partial",
      "+test=idle",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=registers",
      "+test=saturation",
      "+test=restart",
      "+test=slots",
      "+test=fading",
      "+test=abandoned"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/muscovite.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/muscovite_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": 26208
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Xilinx HLS Block Preview, FFT (compact)"
    ]
  }
}
