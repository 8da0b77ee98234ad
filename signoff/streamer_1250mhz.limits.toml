# Coupling streamer, top level, 1.25 GHz grade: the specification's limits
# The grade times the same design and outline at an 800 ps core period. Port budgets stay
# absolute, because the trial array and the network that drive them are the same silicon.
kind = "block"
kit = "asap7"
cells = 28000                       # twice the top's own estimate of 14,000

[limits]
ir_drop_pct = 2.0                   # the top's share of 3%; a slice keeps 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x64 = 2.23 }   # 2 mW at 1.125 GHz, scaled by 1250/1125

[timing]
max_delay_ns = 0.800                # crossings and asynchronous inputs

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "flip_*"
modes = ["func"]
input_ns = [0.0, 0.310]
output_ns = [0.0, 0.310]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "field_*"
modes = ["func"]
output_ns = [0.0, 0.310]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "load_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 0.800]
output_ns = [0.0, 0.800]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.310]
output_ns = [0.0, 0.310]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[goal]]
figure = "bench_flip_interval_cycles"      # sustained workload: cycles between accepted flips
max = 8.0

[[goal]]
figure = "bench_max_flip_latency_cycles"   # accepted flip to its first fields at the output
max = 11

[[goal]]
figure = "bench_max_slice_latency_spread_cycles"
max = 0

# Outline of the 1.125 GHz grade, unchanged: four slices, two 12 um channels, centre column, 2.5:1
[[goal]]
figure = "die_area_um2"
max = 148890
