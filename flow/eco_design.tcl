source flow/settings.tcl
source flow/procs.tcl
set out $::env(OUT)

# Sign-off's extraction gives some long wires more load at the slow corner than the router's estimates, so a
# few nets into the macros pass their slew limit there. This step mends slew and capacitance at the slow
# corner after the hold step, routes the changed nets again, and the hold step then runs once more.
read_views
foreach lib $corner_libs(slow) {
  read_liberty $lib
}
read_db $out/$::env(FROM).odb
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers
read_spef $::env(SPEF)
report_check_types -max_slew -max_capacitance -violators

global_route -start_incremental
repair_design
fence_drivers
detailed_placement
global_route -end_incremental
detailed_route -output_drc $out/$::env(TO)_drc.rpt -verbose 1

report_worst_slack -max -digits 3
report_check_types -max_slew -max_capacitance -violators
write_db $out/$::env(TO).odb
write_def $out/$::env(TO).def
