# Coupling streamer, slice partition, 1.25 GHz grade: the specification's limits
# The grade times the same design and outline at an 800 ps core period.
kind = "block"
kit = "asap7"
cells = 50000                       # twice the slice's estimate of 25,000

[limits]
ir_drop_pct = 1.0                   # the slice's share of 3%; the top keeps 2.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x128 = 3.34 }  # 3 mW at 1.125 GHz, scaled by 1250/1125

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Outline of the 1.125 GHz grade, unchanged: 130.896 x 214.110 um
[[goal]]
figure = "die_area_um2"
max = 28030
