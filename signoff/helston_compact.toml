include = ["signoff/helston_compact.limits.toml", "signoff/helston.common.toml", "signoff/helston_compact.common.toml"]

# the functional run; signoff/helston_compact_shift.toml is the shift workload's
[vars]
build = "build"
workload = "func"
workload_run = "test=workload,seed=1"
