# Danburite-SF top level: limits from the specification
kind = "block"
kit = "asap7"
# Planned size corrected to the synthesized top of the first full pass (41,408 cells): the first
# estimate of 14,000 left out the per-core lookup queues and the registers at every strip crossing
cells = 42000

# Core clock, 1.125 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.025]

# Fabric clock, 500 MHz, AHB-Lite only
[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.05]

# Scan shift, 100 MHz on both clocks
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "fabric_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.05]

# Core ports
[[timing.port]]
name = "core*"
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

# System snoop and result ports
[[timing.port]]
name = "sys_snp_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "result_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

# AHB-Lite register port
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

# The top's share of the 3% static drop per rail
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# 4.5 G lookups/s: four per cycle over the four slices
[[goal]]
figure = "bench_total_lookups_per_kcycle"
min = 3960

# Core request to filtered snoop, without contention
[[goal]]
figure = "bench_max_snoop_latency_cycles"
max = 12
