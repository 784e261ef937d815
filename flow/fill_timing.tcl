source flow/settings.tcl
source flow/procs.tcl
set mode $::env(MODE)
set role $::env(ROLE)
set report_path $::env(REPORT)

# one mode at one corner on the finished layout's DEF, with the parasitics given; the constraints' loads come
# before the parasitics, which a later load would not see
read_views
foreach lib $corner_libs($role) {
  read_liberty $lib
}
read_def $::env(DEF)
foreach sdc $::env(MODE_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_spef $::env(SPEF)

# drivers left without parasitics, which the table compares with and without fill
set annotation_path [file rootname $report_path]_annotation.rpt
report_parasitic_annotation > $annotation_path
set handle [open $annotation_path]
set annotation [read $handle]
close $handle
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "no count of unannotated drivers in $annotation_path"
}

# the worst paths, then the slacks, whose report is written whole and last, so that it stands for a finished
# session
report_checks -path_delay max -format full_clock_expanded -digits 3 > [file rootname $report_path]_paths.rpt
report_checks -path_delay min -format full_clock_expanded -digits 3 >> [file rootname $report_path]_paths.rpt
set report [open $report_path.part w]
puts $report "mode $mode corner $role"
puts $report "spef $::env(SPEF)"
puts $report "unannotated $unannotated partially $partial"
puts $report "setup [format %.4f [expr {[sta::worst_slack_cmd max] * 1e9}]]"
puts $report "hold [format %.4f [expr {[sta::worst_slack_cmd min] * 1e9}]]"
close $report
file rename -force $report_path.part $report_path
