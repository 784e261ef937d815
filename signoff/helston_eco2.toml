include = ["signoff/helston.limits.toml", "signoff/helston.common.toml", "signoff/helston.power.toml",
           "signoff/helston_eco2.common.toml"]
# the functional run; signoff/helston_eco2_shift.toml is the shift workload's
name = "helston_eco2-$workload"

[vars]
build = "build"
workload = "func"
workload_run = "test=workload,seed=1"

# The functional workload's power stays within 1% of release 1.1's 60.66 mW (specification, Release 1.2 ECO).
[[goal]]
figure = "power_low_margin_mw"
value = "power_mw - 60.05"
min = 0

[[goal]]
figure = "power_high_margin_mw"
value = "61.27 - power_mw"
min = 0
