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

# wide-ring derivative outline: core about 2,600 x 1,734 um, die about 2,624 x 1,750 um (3:2), at 53% utilization over the core
[[goal]]
figure = "die_area_um2"
max = 4750000
