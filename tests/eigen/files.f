models/ICGx1_ASAP7_75t_L.v
models/fakeram_256x64.v
rtl/clock_gate.sv
rtl/eigen_square.sv
rtl/eigen_sqrt.sv
rtl/eigen_divider.sv
rtl/result_ram.sv
rtl/result_readout.sv
rtl/eigen_osnr.sv
tests/eigen/eigen_tb.sv
