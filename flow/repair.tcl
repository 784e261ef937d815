source flow/settings.tcl
source flow/procs.tcl
set out $::env(OUT)

# A session of its own behind the tree: the generated shift clocks take their source latency through the
# built tree only when the constraints are read onto it, and the tree stage's own session kept the earlier
# values, so its hold repair missed the scan inputs by up to 1 ns.
open_stage 7_cts.odb 1
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
hook_after_tree
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap {*}$setup_repair_options
repair_timing -hold -hold_margin $hold_margin
fence_drivers
detailed_placement
check_placement -verbose

write_db $out/7_repair.odb
write_def $out/7_repair.def
report_checks -path_delay max -group_path_count 5 -format end > $out/7_repair_setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $out/7_repair_hold.rpt
report_wns -digits 3 >> $out/7_repair_setup.rpt
report_tns -digits 3 >> $out/7_repair_setup.rpt
report_worst_slack -min -digits 3 >> $out/7_repair_hold.rpt
