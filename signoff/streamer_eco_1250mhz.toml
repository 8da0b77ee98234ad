# Coupling streamer top level after the ECO, 1.25 GHz grade: sign-off configuration
include = ["signoff/streamer_1250mhz.limits.toml", "signoff/streamer.common.toml", "signoff/streamer.eco.toml"]

[vars]
slice_run = "slice_1250mhz"

[[mode]]
name = "func"
sdc = ["constraints/streamer.sdc"]
vars = { CORE_GRADE_MHZ = "1250" }

[[mode]]
name = "shift"
sdc = ["constraints/streamer.sdc"]
vars = { CORE_GRADE_MHZ = "1250" }

# The sustained workload runs the core clock at this grade's period
[power]
workload = "test=workload +period_ns=0.8"
