# Coupling streamer top level: sign-off configuration
include = ["signoff/streamer.limits.toml", "signoff/streamer.common.toml"]
design = "designs/streamer.json"

[files]
synth = "build/flow/streamer/1_synth.v"
def = "build/flow/streamer/6_final.def"
gds = "build/flow/streamer/6_final.gds"

# The bench must catch the counter read that a core reset interrupts, once the fix is taken out
[[fault]]
patch = "tests/faults/snapshot_in_reset.patch"
fails = "bench"

# Cells placed after the hold padding at the slice boundary is recovered
[[goal]]
figure = "placed_cells"
max = 9700
