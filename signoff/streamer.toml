# Coupling streamer top level: sign-off configuration
include = "signoff/streamer.limits.toml"
design = "designs/streamer.json"

[files]
synth = "build/flow/streamer/1_synth.v"
def = "build/flow/streamer/6_final.def"
gds = "build/flow/streamer/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/streamer.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/streamer.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "slice"
lef = "build/flow/slice/views/slice.lef"
gds = "build/flow/slice/6_final.gds"
lib = { slow = "build/flow/slice/views/slice_SS.lib", typical = "build/flow/slice/views/slice_TT.lib", fast = "build/flow/slice/views/slice_FF.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement; the RTL ties scan_out low"
