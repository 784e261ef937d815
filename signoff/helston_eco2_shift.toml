include = ["signoff/helston.limits.toml", "signoff/helston.common.toml", "signoff/helston.power.toml",
           "signoff/helston_eco2.common.toml"]
name = "helston_eco2-shift"

# the shift workload: continuous shift of random data through every chain
[vars]
build = "build"
workload = "shift"
workload_run = "+test=shift +seed=13"

# Shift power of the macros and of the pads (specification, Release 1.2 ECO).
[[goal]]
figure = "macro_power_margin_mw"
value = "1.0 - macro_power_mw"
min = 0

[[goal]]
figure = "pad_power_margin_mw"
value = "25.42 - pad_power_mw"
min = 0
