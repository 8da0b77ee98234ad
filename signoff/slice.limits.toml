# Coupling streamer, slice partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 50000                       # twice the slice's estimate of 25,000

[limits]
ir_drop_pct = 1.0                   # the slice's share of 3%; the top keeps 2.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x128 = 3.0 }

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Outline fixed at RTL freeze from the 52% starting utilization: 130.896 x 214.110 um
[[goal]]
figure = "die_area_um2"
max = 28030
