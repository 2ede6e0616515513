# 1.6 GHz grade of the block: the 204.8 GS/s ADC rate over 128 samples a cycle.
# Same corners, OCV, uncertainties, scan shift, ring, outline and IR limit as the 1.4 GHz grade;
# the core period is 625 ps, and the snapshot and result port budgets scale with it
# (320 ps and 285 ps of 714 ps become 280 ps and 250 ps of 625 ps).
kind = "block"
kit = "asap7"
cells = 164000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram7_64x256 = 6.0
fakeregfile_128x64 = 3.0
fakeram_256x64 = 3.0
fakeregfile_64x64 = 1.5
fakeregfile_32x46 = 1.5

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.625
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

[[timing.port]]
name = ["snap_*"]
modes = ["func"]
input_ns = [0.0, 0.280]
output_ns = [0.0, 0.280]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.250]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[goal]]
figure = "bench_snapshot_cycles"
max = 128

# outline fixed at RTL freeze: 235.818 x 157.14 um (3:2, 62% utilization)
[[goal]]
figure = "die_area_um2"
min = 37050
max = 37063

# power at the workload at 1.6 GHz: release 1.1's base (215.4 mW at 1.4 GHz, of it 72 mW of
# assumed constant memory power and 3.2 mW of leakage) with its switched part scaled to the
# faster clock comes to about 236 mW; the bound leaves about 6% for added pipeline registers
[[goal]]
figure = "power_mw"
max = 250
