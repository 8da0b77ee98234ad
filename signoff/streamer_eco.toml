# Coupling streamer top level after the ECO, 1.125 GHz grade: sign-off configuration
include = ["signoff/streamer.limits.toml", "signoff/streamer.common.toml", "signoff/streamer.eco.toml"]

[vars]
slice_run = "slice"

[[mode]]
name = "func"
sdc = ["constraints/streamer.sdc"]
vars = { CORE_GRADE_MHZ = "1125" }

[[mode]]
name = "shift"
sdc = ["constraints/streamer.sdc"]
vars = { CORE_GRADE_MHZ = "1125" }
