kind = "block"
kit = "asap7"

# planned 32,000 cells; the ceiling is twice that
cells = 64000

# 3% at 1.25 times peak power is 2.4% at peak; 0.4% of it inside a partition
[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# each macro accessed every cycle at peak
[power]
macro_mw = { fakeram7_64x256 = 5.0, fakeram_32x46 = 1.5 }

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.6666
uncertainty_ns = [0.008, 0.020]

[[goal]]
figure = "bench_hit_bytes_per_cycle"
min = 64

[[goal]]
figure = "bench_max_hit_latency_cycles"
max = 5
