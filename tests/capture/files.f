rtl/sync_bit.sv
rtl/clock_gate.sv
rtl/capture_bank.sv
rtl/capture.sv
models/fakeram7_64x256.v
models/ICGx1_ASAP7_75t_L.v
tests/capture/capture_tb.sv
