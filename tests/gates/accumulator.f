models/ICGx1_ASAP7_75t_L.v
models/fakeregfile_128x64.v
rtl/clock_gate.sv
rtl/acc_bank.sv
rtl/accumulator.sv
tests/gates/clock_pin_counter.sv
tests/gates/accumulator_gate_tb.sv
