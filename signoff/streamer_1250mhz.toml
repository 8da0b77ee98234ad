# Coupling streamer top level, 1.25 GHz grade: sign-off configuration
include = ["signoff/streamer_1250mhz.limits.toml", "signoff/streamer.common.toml"]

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

# Run the workload at the grade's period, which power is judged at: the bench clocks the core at
# 0.889 ns unless it is told another period
[power]
workload = "test=workload +period_ns=0.8"
