kind = "block"
kit = "ihp-sg13g2"
cells = 64000                  # twice the planned 32,000 cells

# STATIC DROP AND LAYERS
[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# CLOCKS
[timing]
max_delay_ns = 6.6             # crossings and asynchronous inputs, under one clk_core period

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 6.944              # 144 MHz grade, twelve times 12 MBd
uncertainty_ns = [0.05, 0.208]

[[timing.clock]]
name = ["clk_fe"]
modes = ["func"]
period_ns = 16.667
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = ["clk_core", "clk_fe"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# PORT BUDGETS
[[timing.port]]
name = ["clk_core", "clk_fe", "rst_core_n", "rst_fe_n"]
modes = ["func", "shift"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["chn_*"]
modes = ["func"]
input_ns = [0.0, 6.7]
output_ns = [0.0, 6.7]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["ap0_*", "ap1_*", "ex0_*", "ex1_*"]
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["sts_*"]
modes = ["func"]
input_ns = [0.0, 4.6]
output_ns = [0.0, 4.6]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20

# THROUGHPUT
[[goal]]
figure = "bench_burst_cycles"   # estimation and four demodulation passes of a 512-symbol burst
max = 2700

# OUTLINE
# Frozen with the RTL: the 4:1 outline that 47% starting utilization gives, from the synthesized cell area before
# scan plus the macros (core 3,019.68 x 752.22 um, die 3,040.16 x 775.04 um). The bounds allow only rounding.
[[goal]]
figure = "die_area_um2"
min = 2356000
max = 2356500
