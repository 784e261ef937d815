# the finished layout in one mode at one corner, timed as sign-off times it
# environment: OUT (layout folder), ROLE, MODE_SDC, SPEF (sign-off's extraction)
source flow/settings.tcl
source flow/procs.tcl
read_views
foreach lib $corner_libs($::env(ROLE)) {
  read_liberty $lib
}
read_db $::env(OUT)/9_final.odb
foreach sdc $::env(MODE_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_spef $::env(SPEF)
