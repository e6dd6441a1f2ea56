kind = "block"
kit = "ihp-sg13g2"

# The first estimate of about 32,000 cells set this ceiling at twice that.
# The specification's corrected size is about 55,000 cells (Size), from
# the final netlist, and the ceiling stands.
cells = 64000

[limits]
# 2% per rail at 1.25 times peak-draw power
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# CLOCKS

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "capture", "bist"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["bus_clk"]
modes = ["func", "capture", "bist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

# TCK runs at 25 MHz in every mode and is the scan shift clock
[[timing.clock]]
name = ["tck"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.20]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.25]

# PORT BUDGETS

[[timing.port]]
name = ["spec_*"]
modes = ["func", "capture", "bist"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["res_*"]
modes = ["func", "capture", "bist"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name = ["evt_*"]
modes = ["func", "capture", "bist"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["tms", "tdi", "tdo", "tdo_en", "scan_*"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# In scan shift every data port is timed against TCK
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# THROUGHPUT

[[goal]]
figure = "bench_pixel_cycles"
max = 6000

[[goal]]
figure = "bench_iteration_cycles"
max = 44

# OUTLINE
# The die of 2,299.68 x 1,277.64 um (1.8:1) that 52% starting utilization
# gives

[[goal]]
figure = "die_area_um2"
max = 2938200
