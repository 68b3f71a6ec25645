kind = "block"
kit = "asap7"

# planned 28,000 cells of its own; the ceiling is twice that
cells = 56000

# 3% at 1.25 times peak power is 2.4% at peak; 2.0% of it in the top's grid
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "rail_off"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "clk"
modes = ["func", "rail_off"]
period_ns = 0.6666
uncertainty_ns = [0.008, 0.020]

[[timing.port]]
name = "fetch*"
modes = ["func", "rail_off"]
input_ns = [0.0, 0.235]
output_ns = [0.0, 0.235]

[[timing.port]]
name = "l2_*"
modes = ["func", "rail_off"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = "tex_*"
modes = ["func", "rail_off"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = "ring_in_*"
modes = ["func", "rail_off"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func", "rail_off"]
output_ns = [0.0, 2.0]

# a hit returns 64 bytes per cycle per core
[[goal]]
figure = "bench_hit_bytes_per_cycle"
min = 64

[[goal]]
figure = "bench_max_hit_latency_cycles"
max = 5

# one line to all subscribers every four cycles
[[goal]]
figure = "bench_fill_cycles_per_line"
max = 4

# exactly two register stages
[[goal]]
figure = "bench_min_tex_latency_cycles"
min = 2

[[goal]]
figure = "bench_max_tex_latency_cycles"
max = 2
