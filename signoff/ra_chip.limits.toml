kind = "block"
kit = "ihp-sg13g2"

# the estimated 31,000 standard-cell instances of the requirements;
# sign-off holds the synthesized netlist to 1.5 times this figure
cells = 31000

[limits]
# 2% static drop at 1.25 times the larger of the virus and search powers,
# restated at 1.0 times that power: 2.0 / 1.25 = 1.6
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# CLOCKS
[[timing.clock]]
name = ["core_clk"]
modes = ["func", "mbist"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["res_clk"]
modes = ["func", "mbist"]
period_ns = 16.667
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["fail_clk"]
modes = ["func", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["spi_sclk"]
modes = ["func", "mbist"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# scan shift runs from the core clock pad at 25 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["res_clk"]
modes = ["shift"]
period_ns = 80.0
uncertainty_ns = [0.05, 0.25]
optional = true

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.25]

# PORTS
[[timing.port]]
name = ["fail_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 9.0]

[[timing.port]]
name = ["res_*"]
modes = ["func", "mbist"]
output_ns = [0.0, 7.5]

[[timing.port]]
name = ["spi_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# scan in on fail_data, scan out on res_data, at the 25 MHz shift clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# control and status pins: the specification gives no budget, so the SDC
# states one with its reason; every port drives or sees a 10 pF board load
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "sg13g2_buf_4"
load_ff = 10000.0

# THROUGHPUT
# fail words written into the map per microsecond at the bus's full rate
[[goal]]
figure = "bench_capture_words_per_us"
min = 49.5

# OUTLINE
# the core at 53% starting utilization inside the pad ring and seal ring:
# a 2,720 um square die
[[goal]]
figure = "die_area_um2"
max = 7398400.0
