# rda_ctb: limits of the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 62000
related_clocks = [["core_clk", "reg_clk"]]

[limits]
ir_drop_pct = 2

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "core_clk"
modes = ["func", "capture"]
period_ns = 7.14
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "reg_clk"
modes = ["func", "capture"]
period_ns = 14.28
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "reg_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

[[timing.port]]
name = "link_*"
modes = ["func", "capture"]
input_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 15
against = "mean"

[[timing.port]]
name = "out_*"
modes = ["func", "capture"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "sg13g2_buf_4"
load_ff = 15
against = "mean"

[[timing.port]]
name = "s_axi_*"
modes = ["func", "capture"]
input_ns = [0.0, 7.1]
output_ns = [0.0, 7.1]
driver = "sg13g2_buf_4"
load_ff = 15
against = "mean"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 15

[[goal]]
figure = "bench_max_latency_cycles"
max = 14

[[goal]]
figure = "bench_max_window_cycles"
max = 512

# Outline agreed at RTL freeze: the bounding box of the L that 52% utilization
# at floorplan gave for the frozen netlist (3.1475 mm2)
[[goal]]
figure = "die_area_um2"
max = 3148000
