kind = "block"
kit = "ihp-sg13g2"
cells = 28000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.21]

# Outline at RTL freeze: the routed coil group's cells and macros at 53% utilization give a core
# of 940.32 x 1,392.7 um and, with 10 um core margins, a die of 960.48 x 1,415.40 um.
[[goal]]
figure = "die_area_um2"
max = 1359500
