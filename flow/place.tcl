source flow/settings.tcl
source flow/procs.tcl
set out $::env(OUT)

open_stage 5_stitch.odb 1
hook_before_place

# the chains moved a few pins, so placement goes on from the first one
global_placement -timing_driven -routability_driven -incremental -density $place_density
estimate_parasitics -placement

# Each tie load with a tie cell of its own beside it, where a part sets a separation. The timing-driven
# placement can hang repeaters on a tie, and the repairs size them for timing alone, since a constant net
# has none; so the loads behind such repeaters are tied directly and the repeaters removed first.
proc constant_loads {net value} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master] && ![$inst isDoNotTouch]} {
      set output [$inst findITerm [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]]
      set next [expr {[string match sg13g2_inv_* $master] ? 1 - $value : $value}]
      lappend ::constant_repeaters $inst
      lappend loads {*}[constant_loads [$output getNet] $next]
    } else {
      lappend loads [list $iterm $value]
    }
  }
  return $loads
}
if {$tie_separation ne ""} {
  set block [ord::get_db_block]
  set ::constant_repeaters {}
  set loads {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in {sg13g2_tielo sg13g2_tiehi}} {
      set output [$inst findITerm [expr {$master eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]]
      lappend loads {*}[constant_loads [$output getNet] [expr {$master eq "sg13g2_tiehi"}]]
    }
  }
  set index 0
  foreach load $loads {
    lassign $load iterm value
    set net [$iterm getNet]
    set driver [lindex [lmap other [$net getITerms] {expr {[$other isOutputSignal] ? [$other getInst] : [continue]}}] 0]
    if {$driver eq "" || [lsearch -exact $::constant_repeaters $driver] < 0} {
      continue
    }
    $iterm disconnect
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]] \
      constant_tie_$index]
    set tie_net [odb::dbNet_create $block constant_tie_net_$index]
    [$tie findITerm [expr {$value ? "L_HI" : "L_LO"}]] connect $tie_net
    $iterm connect $tie_net
    $tie setLocation {*}[[$iterm getInst] getLocation]
    $tie setPlacementStatus PLACED
    incr index
  }
  foreach inst [lsort -unique $::constant_repeaters] {
    set output [lindex [lmap other [$inst getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}] 0]
    set net [$output getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in {sg13g2_tielo sg13g2_tiehi}} {
      set net [[$inst findITerm [expr {$master eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]] getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
          odb::dbNet_destroy $net
        }
      }
    }
  }
  global_connect
  puts "constant loads: [llength [lsort -unique $::constant_repeaters]] repeaters behind ties removed, $index loads tied directly"
  foreach port {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI} {
    repair_tie_fanout -separation $tie_separation $port
  }
}
repair_design
repair_timing -setup -skip_pin_swap
detailed_placement

# A repeater in the core's top row under each scan-in pad, where a part names its cell, so that the pad drives a
# short stub and the wire to its chain moves into the core. It goes in after legalisation with every other cell
# locked, so the placement that the clock trees start from stays as it was, and the repairs leave it alone.
if {$scan_in_repeater ne ""} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $scan_in_repeater]
  set repeaters {}
  foreach number {0 1 2 3 4 5 6 7} {
    set pin [[$block findInst u_pad_north_scan_in_$number] findITerm p2c]
    set net [$pin getNet]
    set stub [odb::dbNet_create $block scan_in_stub_$number]
    set repeater [odb::dbInst_create $block $master scan_in_repeater_$number]
    $pin disconnect
    $pin connect $stub
    [$repeater findITerm A] connect $stub
    [$repeater findITerm X] connect $net
    place_under_pad $repeater $pin
    $repeater setDoNotTouch 1
    $stub setDoNotTouch 1
    lappend repeaters $repeater
  }
  global_connect
  legalize_alone $repeaters
  foreach repeater $repeaters {
    $repeater setPlacementStatus LOCKED
    lassign [$repeater getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    puts [format "scan-in repeater %s at (%.2f, %.2f)" [$repeater getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}
check_placement -verbose

# a placed design must have every endpoint constrained and every supply joined
check_setup -verbose > $out/6_place_check_setup.rpt
set unconstrained [endpoints_listed $out/6_place_check_setup.rpt "unconstrained endpoints"]
set unexpected [lmap name $unconstrained {expr {$name in $analog_ports || [bounded $name] ? [continue] : $name}}]
if {[llength $unexpected]} {
  error "[llength $unexpected] unconstrained endpoints, such as [lrange $unexpected 0 9]"
}
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals

write_db $out/6_place.odb
write_def $out/6_place.def
write_verilog $out/6_place.v
report_checks -path_delay max -group_path_count 10 -digits 3 > $out/6_place_setup.rpt
report_tns -digits 3 >> $out/6_place_setup.rpt
report_wns -digits 3 >> $out/6_place_setup.rpt
report_design_area > $out/6_place_area.rpt
