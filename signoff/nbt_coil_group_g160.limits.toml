# Speed grade g160: the same function, outline, interfaces, modes and margins as the
# 140 MHz grade, with the core clock at 160 MHz (2.5 MS/s per coil) and the AXI clock
# divided by two from it. The port delays stay in nanoseconds, since they are the driving
# and receiving blocks' own delays and wires, which this grade does not shorten. Scan
# shift stays at 25 MHz.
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
period_ns = 6.25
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
