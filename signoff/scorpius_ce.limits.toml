kind = "block"
kit = "ihp-sg13g2"
cells = 62000                       # planned cells: the first synthesis at TAPS 3 counted 61,349

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"      # TopMetal2 is left to the chip

# functional clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.26]

# scan shift
[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# fft input, west edge, across a channel
[[timing.port]]
name = "fft_*"
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 20

# equalizer output, east edge, abutted
[[timing.port]]
name = "eq_*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 10

# ahb-lite, sram bist and interrupt, south edge
[[timing.port]]
name = ["ahb_*", "bist_*", "irq"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_2"
load_ff = 20

# throughput and latency of the workload run
[[goal]]
figure = "bench_output_rate_pct"
min = 100

[[goal]]
figure = "bench_latency_cycles"
max = 32

# outline frozen with the RTL: 52% starting utilization of the core less the
# PLL keep-out, about 1.6:1 (die 2469.60 x 1546.02 um)
[[goal]]
figure = "die_area_um2"
max = 3818100
