source flow/settings.tcl
# further tree options, which the router's hooks may give
proc hook_tree_options {} {}
source flow/procs.tcl
set out $::env(OUT)

open_stage $placed_stage.odb 1
hook_before_place
estimate_parasitics -placement

# trees of every clock behind its muxes and gates; the fanout limit of 8 binds the leaves
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_size 8 \
  -max_skew $clock_max_skew {*}[hook_tree_options]
set_propagated_clock [all_clocks]
fence_drivers 1

write_db $out/7_cts.odb
report_clock_skew > $out/7_cts_skew.rpt
