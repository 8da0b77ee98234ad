# Slice partition, 1.25 GHz grade: sign-off configuration
include = ["signoff/slice_1250mhz.limits.toml", "signoff/slice.common.toml"]

[[mode]]
name = "func"
sdc = ["constraints/slice.sdc"]
vars = { CORE_GRADE_MHZ = "1250" }

[[mode]]
name = "shift"
sdc = ["constraints/slice.sdc"]
vars = { CORE_GRADE_MHZ = "1250" }

# The sustained workload runs the core clock at this grade's period
[power]
workload = "test=workload +period_ns=0.8"
