# Lahti-BCD decoder bank, the specification's limits

kind = "block"
kit = "ihp-sg13g2"

# twice the planned 30,000 cells
cells = 60000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.138
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# port budgets by interface, counted from the mean clock arrival
[[timing.port]]
name = "llr_*"
modes = ["func", "shift"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = "res_*"
modes = ["func", "shift"]
input_ns = [0.0, 4.1]
output_ns = [0.0, 4.1]

[[timing.port]]
name = "cfg_*"
modes = ["func", "shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# every other port, the clocks' drivers and every load
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 4.1]
driver = "sg13g2_buf_2"
load_ff = 20

# NR decode of a 512-bit codeword with no stolen cycles
[[goal]]
figure = "bench_nr_decode_cycles"
max = 2200

# the frozen outline, 2388.96 x 1194.48 um, from 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 2853565
