rtl/clock_gate.sv
rtl/booth_encoder.sv
rtl/booth_partial_products.sv
rtl/carry_save_tree.sv
rtl/spectral.sv
rtl/acc_bank.sv
rtl/accumulator.sv
models/fakeregfile_128x64.v
models/ICGx1_ASAP7_75t_L.v
tests/accumulator/accumulator_tb.sv
