# rr_core: the reference render core's top level, as the specification states it
kind = "block"
kit = "asap7"
cells = 60000                        # twice the planned 30,000 cells of the top level

[limits]
ir_drop_pct = 2.5                    # the top's share of the 3% limit; each tile has 0.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x128 = 5.0, fakeram_256x64 = 3.0 }

# Clocks by mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.7407                   # 1.35 GHz
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.0                      # 500 MHz fabric clock
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0                     # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.060]

# Port budgets by interface
[[timing.port]]
name = ["mask_*"]                    # adjacent rasterizer
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["out_*"]                     # comparator across the die
modes = ["func"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]

[[timing.port]]
name = ["h*"]                        # AHB-Lite on the fabric clock
modes = ["func"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.900]

[[timing.port]]
name = ["*"]                         # tester during scan shift
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Throughput: one pass of 12 x LANES pixels every 1,452 cycles, sustained
[[goal]]
figure = "bench_pass_cycles"
max = 1452

# Outline at RTL freeze: 62% utilization, counting cells, SRAMs and tiles over
# the core. Twelve tiles at their outline (6,800 um2 each), 17 SRAMs
# (18,258 um2) and the top's own cells and taps (8,660 um2, with 2% more)
# use about 108,700 um2, so the core is about 175,300 um2 and the die, with
# its margin, 179,000 um2.
[[goal]]
figure = "die_area_um2"
max = 179000
