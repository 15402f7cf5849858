# mlse_cluster: the top level, with eight mlse_engine partitions

kind = "block"
kit = "asap7"

# planned 13,000 instances of the top's own; the ceiling is twice that
cells = 26000

[limits]
# 3% per rail at 1.25 times virus power is 2.4% at virus power,
# shared as 0.6% in the engine and 1.8% at the top
ir_drop_pct = 1.8

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "fclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "fclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

[[timing.port]]
name = "feed_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "dec_*"
modes = ["func"]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "h*"
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# six symbol pairs per cycle with eight engines
[[goal]]
figure = "bench_pairs_per_kcycle"
min = 5990

# cycles from a pair's acceptance to its decision, worst over every run
# that offers at most the rated load
[[goal]]
figure = "bench_max_latency_cycles"
max = 1200
