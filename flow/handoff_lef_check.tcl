read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(LEF)

set master [[ord::get_db] findMaster helston_chip]
if {$master eq "NULL"} {
  error "the abstract holds no helston_chip"
}

# outline and pins against those of the database
set file [open $::env(LEF_RECORD)]
set expected [split [string trim [read $file]] \n]
close $file
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
set found [list "size [expr {[$master getWidth] / double($units)}] [expr {[$master getHeight] / double($units)}]"]
set shapes 0
foreach mterm [$master getMTerms] {
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  incr shapes [llength $layers]
  lappend found "pin [$mterm getName] [$mterm getIoType] [lsort $layers]"
}
set pins [llength [$master getMTerms]]
set obstructions [llength [$master getObstructions]]
puts "abstract: $pins pins with $shapes shapes, $obstructions obstructions"

set differences {}
foreach line $expected {
  if {$line ni $found} {
    lappend differences "missing: $line"
  }
}
foreach line $found {
  if {$line ni $expected} {
    lappend differences "not in the database: $line"
  }
}
if {$differences ne ""} {
  error "the abstract differs from the database\n[join $differences \n]"
}
if {$pins == 0 || $obstructions == 0} {
  error "the abstract has no pins or no obstructions"
}
puts "abstract: matches the database"
