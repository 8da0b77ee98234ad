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

# Run the workload at the grade's period, which power is judged at: the bench clocks the core at
# 0.889 ns unless it is told another period
[power]
workload = "test=workload +period_ns=0.8"
