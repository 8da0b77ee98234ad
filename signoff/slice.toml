# Slice partition, 1.125 GHz grade: sign-off configuration
include = ["signoff/slice.limits.toml", "signoff/slice.common.toml"]

[[mode]]
name = "func"
sdc = ["constraints/slice.sdc"]
vars = { CORE_GRADE_MHZ = "1125" }

[[mode]]
name = "shift"
sdc = ["constraints/slice.sdc"]
vars = { CORE_GRADE_MHZ = "1125" }
