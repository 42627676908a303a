# rr_tile: one of the twelve hardened render tiles, as the specification states it
kind = "block"
kit = "asap7"
cells = 52000                        # twice the planned 26,000 cells of a tile at 8 lanes

[limits]
ir_drop_pct = 0.5                    # the tile's share of the 3% limit; the top has 2.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Clocks by mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.7407                   # 1.35 GHz
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0                     # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.025]

# Outline at RTL freeze: a 1:2 tile at 66% utilization. The routed tile holds
# 4,235 um2 of cells and taps; with 2% more for the repair that a smaller
# outline takes, its core is 6,545 um2 (57.2 x 114.4 um) and its die, with the
# row and site margins, 6,800 um2.
[[goal]]
figure = "die_area_um2"
max = 6800
