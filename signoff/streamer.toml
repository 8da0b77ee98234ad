# Coupling streamer top level, 1.125 GHz grade: sign-off configuration
include = ["signoff/streamer.limits.toml", "signoff/streamer.common.toml", "signoff/streamer.base.toml"]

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
