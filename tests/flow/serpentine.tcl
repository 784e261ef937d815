# chain order of the scan stitch on six flops in three bands, in both stitch orders
source flow/procs.tcl

# a database unit of 1 nm, so that a band of 60 um spans 60000
proc microns_to_dbu {value} {
  return [expr {round($value * 1000)}]
}

set flops {}
foreach {name band x} {a 0 10 b 0 50 c 1 20 d 1 60 e 2 5 f 2 40} {
  lappend flops [list $name $x [expr {$band * 60000 + 1000}]]
}

set failures 0
foreach {setting expected} {1 {a b d c e f} 0 {d c e a f b}} {
  set ::scan_serpentine $setting
  set order [serpentine $flops]
  if {$order eq $expected} {
    puts "scan_serpentine $setting: pass ($order)"
  } else {
    puts "scan_serpentine $setting: FAIL ($order, expected $expected)"
    incr failures
  }
}
exit [expr {$failures > 0}]
