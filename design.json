{
  "top": "kinkajou",
  "files": [
    "rtl/fft_schedule_pkg.sv",
    "rtl/fft_tables_pkg.sv",
    "rtl/acc_bank.sv",
    "rtl/accumulator.sv",
    "rtl/booth_encoder.sv",
    "rtl/booth_partial_products.sv",
    "rtl/capture.sv",
    "rtl/capture_bank.sv",
    "rtl/carry_save_tree.sv",
    "rtl/cfg_receiver.sv",
    "rtl/cfg_sender.sv",
    "rtl/clock_gate.sv",
    "rtl/eigen_divider.sv",
    "rtl/eigen_osnr.sv",
    "rtl/eigen_sqrt.sv",
    "rtl/eigen_square.sv",
    "rtl/fft.sv",
    "rtl/fft_butterfly.sv",
    "rtl/fft_delay_32.sv",
    "rtl/fft_delay_64.sv",
    "rtl/fft_register_stage.sv",
    "rtl/fft_stage_32.sv",
    "rtl/fft_stage_64.sv",
    "rtl/fft_twiddle_multiply.sv",
    "rtl/kinkajou.sv",
    "rtl/reset_sync.sv",
    "rtl/result_ram.sv",
    "rtl/result_readout.sv",
    "rtl/ring_node.sv",
    "rtl/ring_regs.sv",
    "rtl/ring_stop.sv",
    "rtl/spectral.sv",
    "rtl/status_receiver.sv",
    "rtl/status_sender.sv",
    "rtl/sync_bit.sv",
    "rtl/twiddle_rom.sv",
    "rtl/window_fft.sv",
    "rtl/window_multiply.sv",
    "rtl/window_rom.sv"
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
    "top": "kinkajou_tb",
    "files": [
      "tb/kinkajou_model.sv",
      "tb/kinkajou_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=backpressure +seed=2",
      "+test=stall +seed=3",
      "+test=bands +seed=4",
      "+test=exact +seed=5",
      "+test=reset_core +seed=6",
      "+test=reset_ring +seed=7",
      "+test=reset_min +seed=8",
      "+test=reset_transfer +seed=9",
      "+test=extremes +seed=10",
      "+test=config +seed=11",
      "+test=malformed +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "tb/kinkajou_model.sv",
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
