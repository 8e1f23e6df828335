kind = "block"
kit = "asap7"
cells = 104000

[limits]
ir_drop_pct = 2

[power]
macro_mw.fakeregfile_128x64 = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# faster grade: the 156.25 MHz reference times 8, 1250 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.026]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.026]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.026]

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 1.8]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 1.8]

[[goal]]
figure = "bench_bf16_cycles_per_block"
max = 5.0

[[goal]]
figure = "bench_fp32_cycles_per_block"
max = 5.0

# Outline fixed at RTL freeze: die 181.44 x 129.6 um, 1.4 times as wide as tall, sized for 46% utilization.
[[goal]]
figure = "die_area_um2"
max = 23514.7
