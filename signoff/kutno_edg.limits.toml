# Kutno-EDG block limits, from the specification's targets

kind = "block"
kit = "ihp-sg13g2"

# ceiling at twice the planned 31,000 cells
cells = 62000

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 8.0

# functional clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

# scan shift, both clocks from the tester
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# camera receivers, adjacent on the west edge
[[timing.port]]
name = "cam*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 10

# record stream to the DMA across the die
[[timing.port]]
name = "rec_*"
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 10

# APB on pclk
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 10

# drive and load of every other port, clocks included
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 10

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# three lanes at two pixels per clock, back-to-back lines
[[goal]]
figure = "bench_pixels_per_cycle"
min = 6.0

# last beat accepted to record valid, no edge contention
[[goal]]
figure = "bench_latency_cycles"
max = 48

# outline fixed at RTL freeze: 2,461.44 x 1,538.46 um from the 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 3786827

# power recovery: at most 65 mW on the workload, against 86.2 mW at release 1.0
[[goal]]
figure = "power_mw"
max = 65
