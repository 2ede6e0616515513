models/ICGx1_ASAP7_75t_L.v
rtl/clock_gate.sv
rtl/sync_bit.sv
rtl/reset_sync.sv
rtl/ring_node.sv
rtl/ring_regs.sv
rtl/cfg_sender.sv
rtl/cfg_receiver.sv
rtl/status_sender.sv
rtl/status_receiver.sv
rtl/ring_stop.sv
tests/ring/ring_tb.sv
