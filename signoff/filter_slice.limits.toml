# Danburite-SF slice partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 48000

# Core clock, 1.125 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.025]

# Scan shift, 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# The slice's share of the 3% static drop per rail
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# One lookup and one update per cycle, per slice
[[goal]]
figure = "bench_lookups_per_kcycle"
min = 990

[[goal]]
figure = "bench_updates_per_kcycle"
min = 990

# Slice input port to result port, without contention
[[goal]]
figure = "bench_max_result_latency_cycles"
max = 7

# Outline fixed at RTL freeze: 127.44 x 118.8 um, for 53% utilization at the first full pass's cells
[[goal]]
figure = "die_area_um2"
min = 15139.5
max = 15140.5
