source flow/settings.tcl
source flow/procs.tcl
set corner $::env(CORNER)

# The libraries that sign-off times with: the flow platform's standard cells, whose typical view differs from
# the kit's by tens of picoseconds, and the kit's pads and SRAMs. Columns: cells, pads, SRAMs.
array set corner_views {
  slow_1p08V_125C {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ_1p20V_25C {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C}
  fast_1p32V_m40C {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
if {![info exists corner_views($corner)]} {
  error "no libraries for the corner $corner"
}
lassign $corner_views($corner) cells pads memories
set libs [list $platform/lib/sg13g2_stdcell_$cells.lib $kit/sg13g2_io/lib/sg13g2_io_$pads.lib]
foreach macro $sram_macros {
  lappend libs $kit/sg13g2_sram/lib/${macro}_$memories.lib
}

# One corner per session: with the slow and fast corners loaded together, the fast view took the slow
# corner's minimum clock periods.
read_views
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(PNR)/9_final.odb

# the SDC's loads come before the parasitics, which a later load would not see
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_spef $::env(SPEF)

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_timing_model -library_name helston_chip_$corner -cell_name helston_chip $::env(LIBERTY)
