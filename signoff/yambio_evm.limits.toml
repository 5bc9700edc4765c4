kind = "block"
kit = "ihp-sg13g2"
cells = 64000                  # twice the planned 32,000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.70

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.70
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["dsc_*"]
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

# window path cycles a symbol, from the workload run
[[goal]]
figure = "bench_path_cycles"
max = 4000

# the 14 SRAMs of the plan
[[goal]]
figure = "macro_area_um2"
min = 1284408

# outline fixed at RTL freeze: 2,960 x 1,980 um, 46% utilization at 1.5:1
[[goal]]
figure = "die_area_um2"
min = 5860000
max = 5861600
