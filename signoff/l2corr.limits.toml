# L2 correlator sign-off limits

kind = "block"
kit = "ihp-sg13g2"

# Ceiling at twice the planned 31,000 placed cells
cells = 62000

# Static drop per rail
[limits]
ir_drop_pct = 3

# Signal and grid layers
# TopMetal2 belongs to the top.
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "smp_clk"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name = "ref_clk"
modes = ["func"]
period_ns = 38.461
uncertainty_ns = [0.05, 1.154]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Scan shift clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Samples
# The front end forwards smp_clk with the data, so these delays count from the smp_clk pin.
[[timing.port]]
name = "smp_data*"
modes = ["func"]
input_ns = [1.5, 9.0]
against = "pin"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "smp_valid"
modes = ["func"]
input_ns = [1.5, 9.0]
against = "pin"
driver = "sg13g2_buf_4"

# Register ring
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 18.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 18.0]
load_ff = 20

# Power-manager handshake
[[timing.port]]
name = "pm_*"
modes = ["func"]
input_ns = [0.0, 19.0]
output_ns = [0.0, 19.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Interrupt
# The CPU is far, so the pin sees a long wire.
[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 4.8]
load_ff = 50

# Scan data
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 16.0]
load_ff = 20

# Clock drivers
[[timing.port]]
name = "*_clk"
driver = "sg13g2_buf_8"

# Other ports
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# Throughput with every channel tracking, swaps included
[[goal]]
figure = "bench_engine_load_pct"
max = 76.0

# Longest context swap in a 64-cycle block
[[goal]]
figure = "bench_swap_cycles"
max = 4

# Outline at RTL freeze
# The L's bounding box of 3136 by 2240 um gives the 53% starting utilization.
[[goal]]
figure = "die_area_um2"
max = 7025000
