kind = "block"
kit = "asap7"

# Planned size, twice the estimate of 85,000 cells
cells = 170000

[limits]
ir_drop_pct = 2.5

# Functional clock, 1.12 GHz at SS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8928
uncertainty_ns = [0.008, 0.027]

# Scan shift clock, 200 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# Focusing-unit stream, adjacent
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

# Output stream, line memory across the die
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power for static IR drop (estimates)
[power]
macro_mw = { fakeram_256x64 = 2.0, fakeram7_128x64 = 2.0, fakeregfile_128x64 = 3.0, fakeregfile_64x64 = 3.0 }

# Throughput, one output every 128 cycles
[[goal]]
figure = "bench_output_interval_cycles"
max = 128

# Latency, at most five output intervals
[[goal]]
figure = "latency_over_five_intervals_cycles"
value = "bench_window_latency_cycles - 5 * bench_output_interval_cycles"
max = 0

# Outline at the 63% starting utilization of the frozen RTL, 214.272 x 133.920 um
[[goal]]
figure = "die_area_um2"
max = 28696
