# Joigny-TE limits from the specification (ASAP7, one hardened level),
# speed grade 1.875 GHz

kind = "block"
kit = "asap7"

# Ceiling of twice the planned 85,000 instances at 16 address comparators
cells = 170000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw.fakeregfile_128x64 = 2.0

# Functional clocks: core_clk 1.875 GHz, enc_clk and atb_clk divided by 2
# and 4; setup uncertainty is 3% of each period, hold 8 ps
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.5333
uncertainty_ns = [0.008, 0.016]

[[timing.clock]]
name = "enc_clk"
modes = ["func"]
period_ns = 1.0667
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = "atb_clk"
modes = ["func"]
period_ns = 2.1333
uncertainty_ns = [0.008, 0.064]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

# Scan shift at 200 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

# Port budgets in functional mode
[[timing.port]]
name = ["rt_*"]
modes = ["func"]
input_ns = [0.0, 0.28]

[[timing.port]]
name = ["atb_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["ts_*"]
modes = ["func"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Throughput: eight retired instructions per core_clk cycle, 16 bytes per atb_clk cycle
[[goal]]
figure = "bench_retired_per_core_cycle"
min = 8.0

[[goal]]
figure = "bench_atb_bytes_per_cycle"
min = 16.0

# Retire to FIFO write within 20 core_clk cycles
[[goal]]
figure = "bench_retire_to_fifo_max_cycles"
max = 20.0

# Outline at RTL freeze, kept by this speed grade: 62% utilization over the
# L of the frozen design's routed cells and SRAMs (16,574 um2) needs an
# L-shaped core of 26,732 um2, which on a 2:1 die with a 0.40 W x 0.45 H
# notch is about 259.7 x 129.9 um
[[goal]]
figure = "die_area_um2"
max = 33750.0
