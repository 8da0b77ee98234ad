# Coupling streamer top level as laid out: design, files, crossings, faults and goals of both speed grades
design = "designs/streamer.json"

[files]
synth = "build/flow/streamer/1_synth.v"
def = "build/flow/streamer/6_final.def"
gds = "build/flow/streamer/6_final.gds"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.init", "u_ahb.run", "u_bridge.clear_ack", "u_bridge.clear_req", "u_bridge.snapshot_ack", "u_bridge.snapshot_req", "u_control.busy", "u_control.format_error", "u_control.running", "u_load.error", "u_control.stretch[3]"]
reason = "levels and four-phase request and acknowledge bits, each into a two-flop synchroniser of the other clock"

# The bench must catch the counter read that a core reset interrupts, once the fix is taken out
[[fault]]
patch = "tests/faults/snapshot_in_reset.patch"
fails = "bench"

# Cells placed after the hold padding at the slice boundary is recovered: the design's own 9,700
# and the 266 spare cells that the place stage adds (build/flow/streamer/spares.txt)
[[goal]]
figure = "placed_cells"
max = 9966
