{
  "top": "kinkajou",
  "files": [
    "build/eco_rtl/rtl/fft_schedule_pkg.sv",
    "build/eco_rtl/rtl/fft_tables_pkg.sv",
    "build/eco_rtl/rtl/acc_bank.sv",
    "build/eco_rtl/rtl/accumulator.sv",
    "build/eco_rtl/rtl/capture.sv",
    "build/eco_rtl/rtl/capture_bank.sv",
    "build/eco_rtl/rtl/cfg_receiver.sv",
    "build/eco_rtl/rtl/cfg_sender.sv",
    "build/eco_rtl/rtl/clock_gate.sv",
    "build/eco_rtl/rtl/eigen_divider.sv",
    "build/eco_rtl/rtl/eigen_osnr.sv",
    "build/eco_rtl/rtl/eigen_sqrt.sv",
    "build/eco_rtl/rtl/eigen_square.sv",
    "build/eco_rtl/rtl/fft.sv",
    "build/eco_rtl/rtl/fft_butterfly.sv",
    "build/eco_rtl/rtl/fft_delay_32.sv",
    "build/eco_rtl/rtl/fft_delay_64.sv",
    "build/eco_rtl/rtl/fft_register_stage.sv",
    "build/eco_rtl/rtl/fft_stage_32.sv",
    "build/eco_rtl/rtl/fft_stage_64.sv",
    "build/eco_rtl/rtl/fft_twiddle_multiply.sv",
    "build/eco_rtl/rtl/kinkajou.sv",
    "build/eco_rtl/rtl/reset_sync.sv",
    "build/eco_rtl/rtl/result_ram.sv",
    "build/eco_rtl/rtl/result_readout.sv",
    "build/eco_rtl/rtl/ring_node.sv",
    "build/eco_rtl/rtl/ring_regs.sv",
    "build/eco_rtl/rtl/ring_stop.sv",
    "build/eco_rtl/rtl/spectral.sv",
    "build/eco_rtl/rtl/status_receiver.sv",
    "build/eco_rtl/rtl/status_sender.sv",
    "build/eco_rtl/rtl/sync_bit.sv",
    "build/eco_rtl/rtl/twiddle_rom.sv",
    "build/eco_rtl/rtl/window_fft.sv",
    "build/eco_rtl/rtl/window_multiply.sv",
    "build/eco_rtl/rtl/window_rom.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    },
    {
      "port": "ring_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kinkajou_clip_tb",
    "files": [
      "build/eco_rtl/tb/kinkajou_model.sv",
      "build/eco_rtl/tb/kinkajou_clip_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=thresholds +seed=1",
      "+test=stuck +seed=1",
      "+test=sticky +seed=1",
      "+test=base +seed=1",
      "+test=pause +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "build/eco_rtl/tb/kinkajou_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_64x64",
    "fakeregfile_32x46",
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_snapshot_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
