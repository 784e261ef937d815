source flow/settings.tcl
source flow/procs.tcl

read_views
read_db $::env(PNR)/9_final.odb
write_abstract_lef $::env(LEF)

# the chip's outline and ports, for the check that reads the abstract back
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set record [open $::env(LEF_RECORD) w]
puts $record "size [expr {[$die dx] / double($units)}] [expr {[$die dy] / double($units)}]"
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [[$box getTechLayer] getName]
    }
  }
  puts $record "pin [$bterm getName] [$bterm getIoType] [lsort $shapes]"
}
close $record
