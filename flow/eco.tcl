source flow/settings.tcl
source flow/procs.tcl
set out $::env(OUT)

# The last hold misses show only with sign-off's extraction at the fast corner: the scan inputs' first flops
# in shift mode and a few SRAM data inputs. This stage times both corners with that extraction, so that the
# hold buffers keep the slew limits of the slow corner too, pads what misses, and routes the changed nets
# again. It runs on the routed layout and once more after the slew repair, whose stronger drivers can take
# back some hold.
read_views
define_corners slow fast
foreach role {slow fast} {
  foreach lib $corner_libs($role) {
    read_liberty -corner $role $lib
  }
}
read_db $out/$::env(FROM).odb
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers
foreach role {slow fast} {
  read_spef -corner $role $::env(SPEF_$role)
}
report_worst_slack -min -digits 3

global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin
fence_drivers
detailed_placement
global_route -end_incremental
detailed_route -output_drc $out/$::env(TO)_drc.rpt -verbose 1

report_worst_slack -min -digits 3
report_worst_slack -max -digits 3
write_db $out/$::env(TO).odb
write_def $out/$::env(TO).def
