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

# The scan clock's pad drives its root buffer at 200 Mtr/s in shift, and that buffer drives one buffer of the
# next level. Where a part names a smaller cell, the root takes it, stands in the top row under the pad, and
# keeps the default rule on the stub from the pad, so the pad's load is the cell's input and some 40 um of wire.
if {$scan_clock_root_buffer ne ""} {
  set master [[ord::get_db] findMaster $scan_clock_root_buffer]
  set pad_pin [[[ord::get_db_block] findInst u_pad_north_scan_clk] findITerm p2c]
  set pad_net [$pad_pin getNet]
  $pad_net setNonDefaultRule NULL
  foreach iterm [$pad_net getITerms] {
    set root [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$root getMaster] getName]]} {
      puts "scan clock root: [$root getName] from [[$root getMaster] getName] to $scan_clock_root_buffer"
      $root swapMaster $master
      place_under_pad $root $pad_pin
      legalize_alone [list $root]
      lassign [$root getLocation] x y
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      puts [format "scan clock root at (%.2f, %.2f)" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
}
fence_drivers 1

write_db $out/7_cts.odb
report_clock_skew > $out/7_cts_skew.rpt
