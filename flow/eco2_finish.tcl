source flow/settings.tcl
source flow/procs.tcl
set out $::env(OUT)

# Release 1.2's routed ECO, from the DEF that holds the placed ECO and the changed nets' new wiring, as the
# database, DEF and netlist that the later stages read
read_views
read_def $out/eco2_spliced.def
set block [ord::get_db_block]
set violations [check_antennas -report_file $out/9_final_antenna.rpt]
puts "eco2 finish: [llength [$block getInsts]] cells, antenna violations $violations"
if {$violations != 0} {
  puts "eco2 finish: FAIL (antenna violations)"
  exit 1
}
write_db $out/9_final.odb
write_def $out/final.def
write_verilog $out/final.v
