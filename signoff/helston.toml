include = ["signoff/helston.limits.toml", "signoff/helston.common.toml", "signoff/helston.power.toml"]
design = "design.json"

# the build folder; another may be given with -D build=FOLDER
[vars]
build = "build"
# The workload of the power and IR checks takes two entries, since the functional mode's bench run is not named
# after the mode. The shift workload is -D workload=shift -D workload_run="+test=shift +seed=13".
workload = "func"
workload_run = "test=workload,seed=1"

[files]
synth = "$build/synth/helston_chip.v"
def = "$build/pnr/final.def"
gds = "$build/pnr/final.gds"

