models/ICGx1_ASAP7_75t_L.v
models/fakeregfile_64x64.v
models/fakeregfile_32x46.v
rtl/clock_gate.sv
rtl/fft_tables_pkg.sv
rtl/fft_schedule_pkg.sv
rtl/fft_butterfly.sv
rtl/fft_register_stage.sv
rtl/fft_delay_64.sv
rtl/fft_delay_32.sv
rtl/fft_stage_64.sv
rtl/fft_stage_32.sv
rtl/booth_encoder.sv
rtl/booth_partial_products.sv
rtl/carry_save_tree.sv
rtl/fft_twiddle_multiply.sv
rtl/window_multiply.sv
rtl/window_rom.sv
rtl/twiddle_rom.sv
rtl/fft.sv
rtl/window_fft.sv
tests/gates/clock_pin_counter.sv
tests/gates/window_fft_gate_tb.sv
