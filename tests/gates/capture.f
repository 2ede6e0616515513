models/ICGx1_ASAP7_75t_L.v
models/fakeram7_64x256.v
rtl/clock_gate.sv
rtl/capture_bank.sv
rtl/capture.sv
tests/gates/clock_pin_counter.sv
tests/gates/capture_gate_tb.sv
