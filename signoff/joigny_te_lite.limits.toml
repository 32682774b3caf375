# Joigny-TE Lite limits from the specification (ASAP7, one hardened level):
# the derivative with four address comparators and an 8 KiB FIFO in eight
# 128x64 register files, at the 1.6 GHz core clock

kind = "block"
kit = "asap7"

# Ceiling of twice the planned 57,000 instances at 4 address comparators
# (about a third less than 85,000 at 16)
cells = 114000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw.fakeregfile_128x64 = 2.0

# Functional clocks: core_clk 1.6 GHz, enc_clk and atb_clk divided by 2
# and 4; setup uncertainty is 3% of each period, hold 8 ps
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.625
uncertainty_ns = [0.008, 0.01875]

[[timing.clock]]
name = "enc_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.0375]

[[timing.clock]]
name = "atb_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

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

# Outline at RTL freeze: the 147.42 x 98.28 um rectangle
[[goal]]
figure = "die_area_um2"
max = 14489.0
