# Coupling streamer top level after the metal-only ECO for short core resets: design, files,
# crossings, faults and goals of both speed grades
design = "build/eco/src/streamer.json"

[files]
synth = "build/eco/streamer/1_synth.v"
def = "build/eco/streamer/6_final.def"
gds = "build/eco/streamer/6_final.gds"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.init", "u_ahb.run", "u_bridge.clear_ack", "u_bridge.clear_req", "u_bridge.snapshot_ack", "u_bridge.snapshot_req", "u_control.busy", "u_control.format_error", "u_control.running", "u_load.error", "spare_16_flop_1", "spare_10_flop_1"]
reason = "levels and four-phase request and acknowledge bits, each into a two-flop synchroniser of the other clock; spare_16_flop_1 is the core's reset request (reset_request_n) and spare_10_flop_1 the fabric's answer (reset_ack), spare flops that the ECO took into use (build/eco/streamer/eco_changes.txt)"

# The patched bench must catch a short core reset once the fix is taken out
[[fault]]
patch = "tests/faults/short_reset_fix_undone.patch"
fails = "bench"

# It must also catch CORE_WAS_RESET lost in a fabric reset during which CORE_RESET was 1
[[fault]]
patch = "tests/faults/was_reset_kept_undone.patch"
fails = "bench"

# Wires and vias only: the base's cells, fill, pins and outline stay
[frozen]
start = "build/flow/streamer/6_final.def"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "the ECO rewires spare cells of the base's routed top and routes only the nets whose pins change"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The 39 nets that the ECO reconnects (the routed lines of build/eco/streamer/eco_changes.txt), and
# an allowance of 2 for neighbours whose pin access the detailed router moves beside a rewired pin
[[goal]]
figure = "nets_rerouted"
max = 41
