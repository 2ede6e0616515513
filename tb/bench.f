models/ICGx1_ASAP7_75t_L.v
models/fakeram7_64x256.v
models/fakeram_256x64.v
models/fakeregfile_128x64.v
models/fakeregfile_32x46.v
models/fakeregfile_64x64.v
rtl/fft_schedule_pkg.sv
rtl/fft_tables_pkg.sv
rtl/acc_bank.sv
rtl/accumulator.sv
rtl/capture.sv
rtl/capture_bank.sv
rtl/cfg_receiver.sv
rtl/cfg_sender.sv
rtl/clock_gate.sv
rtl/eigen_divider.sv
rtl/eigen_osnr.sv
rtl/eigen_sqrt.sv
rtl/eigen_square.sv
rtl/fft.sv
rtl/fft_butterfly.sv
rtl/fft_delay_32.sv
rtl/fft_delay_64.sv
rtl/fft_register_stage.sv
rtl/fft_stage_32.sv
rtl/fft_stage_64.sv
rtl/fft_twiddle_multiply.sv
rtl/kinkajou.sv
rtl/reset_sync.sv
rtl/result_ram.sv
rtl/result_readout.sv
rtl/ring_node.sv
rtl/ring_regs.sv
rtl/ring_stop.sv
rtl/spectral.sv
rtl/status_receiver.sv
rtl/status_sender.sv
rtl/sync_bit.sv
rtl/twiddle_rom.sv
rtl/window_fft.sv
rtl/window_multiply.sv
rtl/window_rom.sv
tb/kinkajou_model.sv
tb/kinkajou_tb.sv
