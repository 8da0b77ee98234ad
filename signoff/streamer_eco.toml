# Coupling streamer top level after the counter-read ECO: sign-off configuration
include = ["signoff/streamer.limits.toml", "signoff/streamer.common.toml"]
design = "build/eco/src/streamer.json"

[files]
synth = "build/eco/streamer/1_synth.v"
def = "build/eco/streamer/6_final.def"
gds = "build/eco/streamer/6_final.gds"

# Everything but the counter snapshot's enable logic stays as routed in the release
[frozen]
start = "build/flow/streamer/6_final.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
# The 75 cells that the ECO removes: the snapshot's old enable logic with its buffers, as the ECO
# stage lists them in build/eco/streamer/eco_changes.txt. The 69 cells that it adds are named eco_cell_*.
except = [
  "fanout1751", "hold2654", "hold7536", "load_slew6188", "load_slew6927", "load_slew6939",
  "load_slew7002", "rebuffer1348", "rebuffer1380", "_06535_", "_06537_", "_06538_", "_06540_",
  "_06542_", "_06544_", "_06546_", "_06548_", "_06550_", "_06552_", "_06554_", "_06556_",
  "_06558_", "_06559_", "_06561_", "_06563_", "_06565_", "_06567_", "_06569_", "_06571_",
  "_06573_", "_06575_", "_06577_", "_06579_", "_06581_", "_06583_", "_06585_", "_06587_",
  "_06589_", "_06591_", "_06593_", "_06595_", "_06597_", "_06599_", "_06601_", "_06603_",
  "_06605_", "_06607_", "_06608_", "_06610_", "_06612_", "_06614_", "_06616_", "_06618_",
  "_06620_", "_06622_", "_06624_", "_06626_", "_06628_", "_06630_", "_06632_", "_06634_",
  "_06636_", "_06638_", "_06640_", "_06642_", "_06644_", "_06646_", "_06648_", "_06650_",
  "_06652_", "_06653_", "_06655_", "_06656_", "_06658_", "_06660_"
]
reason = "the ECO replaces the enable logic of the counter snapshot's 64 registers and sweeps the old cells that no longer drive a load"

# What the ECO may change
[[goal]]
figure = "cells_added"
max = 100

[[goal]]
figure = "cells_removed"
max = 100

[[goal]]
figure = "cells_moved"
max = 0

# The patched bench must catch the fault again when the fix is taken out
[[fault]]
patch = "tests/faults/eco_fix_undone.patch"
fails = "bench"
