source flow/settings.tcl
source flow/procs.tcl
set out $::env(OUT)
set mode $::env(MODE)
set role $::env(ROLE)

# one mode at one corner, as sign-off times it, on the finished layout with sign-off's extraction; the
# constraints' loads come before the parasitics, which a later load would not see
read_views
foreach lib $corner_libs($role) {
  read_liberty $lib
}
read_db $out/9_final.odb
foreach sdc $::env(MODE_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_spef $::env(SPEF)

set report [open $out/timing_${mode}_$role.rpt w]
puts $report "mode $mode corner $role"
puts $report "setup [format %.4f [expr {[sta::worst_slack_cmd max] * 1e9}]]"
puts $report "hold [format %.4f [expr {[sta::worst_slack_cmd min] * 1e9}]]"
close $report
report_checks -path_delay min -format full_clock_expanded -digits 3 > $out/timing_${mode}_${role}_hold.rpt
