source flow/settings.tcl
source flow/procs.tcl
set out $::env(OUT)

open_stage 1_floorplan.odb 0

set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set scan_enable [[[$block findInst u_pad_north_scan_en] findITerm p2c] getNet]

# plain flops become scan flops with their own output as scan data until the chains are stitched
set swapped 0
foreach inst [$block getInsts] {
  if {![is_scan_candidate $inst]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK RESET_B Q} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if {[$inst findITerm Q_N] ne "NULL" && [[$inst findITerm Q_N] getNet] ne "NULL"} {
    error "$name drives Q_N, which the scan flop lacks"
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCD] connect [dict get $nets Q]
  [$scan findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops"

# The fence's members, where they are taken after the swap: the registers that the pattern names and the logic
# that feeds their data inputs, back to the registers, macros and pads that drive it. A fence of the registers
# alone keeps their logic out, and the placed wire grew by two thirds.
if {$fence_stage eq "scan"} {
  set registers [instances_matching $acs_pattern]
  set nets {}
  foreach inst $registers {
    if {[$inst findITerm D] ne "NULL"} {
      lappend nets [[$inst findITerm D] getNet]
    }
  }
  set logic {}
  array set taken {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$iterm isOutputSignal] || [info exists taken([$inst getName])] || [$master getType] ne "CORE" || \
        [$inst isDoNotTouch] || [regexp {^sg13g2_(s?df|dl[hl]|slgcp|tie)} [$master getName]]} {
        continue
      }
      set taken([$inst getName]) 1
      lappend logic $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  puts "fence acs_array: [llength $logic] cells of logic before the registers"
  add_to_fence acs_array [concat $registers $logic]
}

write_db $out/2_scan.odb
write_def $out/2_scan.def
