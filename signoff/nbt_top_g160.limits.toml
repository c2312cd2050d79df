# Speed grade g160: the same function, outline, interfaces, modes and margins as the
# 140 MHz grade, with the core clock at 160 MHz (2.5 MS/s per coil) and the AXI clock
# divided by two from it. The port delays stay in nanoseconds, since they are the driving
# and receiving blocks' own delays and wires, which this grade does not shorten. Scan
# shift stays at 25 MHz.
kind = "block"
kit = "ihp-sg13g2"
cells = 35000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.21]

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

[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 6.4]
output_ns = [0.0, 6.4]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "bench_frame_cycles"
max = 64

[[goal]]
figure = "bench_latency_cycles"
max = 80

# Outline at RTL freeze: four coil groups at 53% utilization (960.48 x 1,415.40 um each), three
# 40 um channels and 20 um margins give a width of 4,001.76 um, and the 2:1 rectangle is
# 4,001.76 x 2,000.88 um.
[[goal]]
figure = "die_area_um2"
max = 8007100
