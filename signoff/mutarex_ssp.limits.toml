kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 7.299
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "reg_clk"
modes = ["func", "mbist"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.port]]
name = "reg_*"
modes = ["func", "mbist"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "bench_input_words_per_cycle"
min = 1.0

# outline at RTL freeze: 2,211.84 x 1,474.20 um (3:2) at 53% utilization
[[goal]]
figure = "die_area_um2"
max = 3270000
