source flow/settings.tcl
source flow/procs.tcl
set out $::env(OUT)

# Release 1.2 holds the macros' enables and BIST write data and the functional outputs at 0 while scan_en is 1.
# Each held pin, or group of pins with one source, gets a nor2b gate (A scan_en, B_N the old signal) in the nearest fillers that no wiring covers, fed from the
# nearest net of the scan-enable tree that has a load to spare. Every start cell stays where it is.
read_libraries slow
read_db $::env(START)/9_final.odb
set block [ord::get_db_block]
# The gate that holds a net at 0, or at 1 behind an odd number of inverters, where the data pins are then held
# at 0. A branch of a data chain drives several pins and wires as a buffer did, so it takes the stronger size.
# A gate that stands far from its pin drives a long wire too, and takes the stronger size as well: at 82.8 um
# from u_smem3's A_BIST_REN, a strength-1 gate gave the pin 0.623 ns of slew at the slow corner, over the macro's
# limit of 0.595 ns.
proc hold_master {inverted pins {far 0}} {
  set size [expr {$pins > 1 || $far ? 2 : 1}]
  set name [expr {$inverted ? "sg13g2_or2_$size" : "sg13g2_nor2b_$size"}]
  return [[ord::get_db] findMaster $name]
}
set far_distance [microns_to_dbu 50]
set max_fanout 8

proc eco_fail {message} {
  puts "eco2: FAIL ($message)"
  exit 1
}

proc eco_pin {instance pin} {
  set cell [$::block findInst $instance]
  if {$cell eq "NULL"} {
    eco_fail "no cell $instance"
  }
  set iterm [$cell findITerm $pin]
  if {$iterm eq "NULL"} {
    eco_fail "no pin $instance/$pin"
  }
  return $iterm
}

# supply pins join the grid's special nets, as the global connection makes them
proc supply_connect {inst} {
  foreach supply {VDD VSS} {
    set iterm [$inst findITerm $supply]
    $iterm connect [$::block findNet $supply]
    $iterm setSpecial
  }
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Held items, each a name, the net it takes its signal from and the pins that move to the gate's output: the
# macros' write and read enables on both sides of every port, the root of each port's BIST write data (one
# register, buffered out to every data pin), then the functional output pads.
# a buffer, delay cell or inverter of a repair chain; the data pins behind an even or odd number of inverters all show
# the register's value, so a held register output holds every pin
proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate4sd[0-9])_} [[$inst getMaster] getName]]
}

proc repeater_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  eco_fail "[$net getName] has no driver"
}

# the first net back from a pin that a cell other than a repeater drives, and the pin on it that leads to the pin
proc buffer_root {iterm} {
  set sink $iterm
  set net [$iterm getNet]
  while {1} {
    set driver [driver_of $net]
    if {![is_repeater [$driver getInst]]} {
      return [list $net $sink]
    }
    set sink [[$driver getInst] findITerm A]
    set net [$sink getNet]
  }
}

# whether every load behind a net is one of the port's BIST data pins
proc only_data_pins {net inst port} {
  foreach sink [$net getITerms] {
    if {![$sink isInputSignal]} {
      continue
    }
    if {[$sink getInst] eq $inst && [string match "${port}_BIST_DIN*" [[$sink getMTerm] getName]]} {
      continue
    }
    if {![is_repeater [$sink getInst]] || ![only_data_pins [[repeater_output [$sink getInst]] getNet] $inst $port]} {
      return 0
    }
  }
  return 1
}

# The nets at which the data pins are held, each with the pins that move to a gate's output: a repeater chain
# also feeds other loads, such as a scan flop's data input, which keep the unheld value, so the gate goes on
# each branch that leads to data pins alone.
proc data_cuts {net inst port inverted} {
  set moved {}
  set deeper {}
  foreach sink [$net getITerms] {
    if {![$sink isInputSignal]} {
      continue
    }
    if {[$sink getInst] eq $inst && [string match "${port}_BIST_DIN*" [[$sink getMTerm] getName]]} {
      lappend moved $sink
    } elseif {[is_repeater [$sink getInst]]} {
      set next [[repeater_output [$sink getInst]] getNet]
      if {[only_data_pins $next $inst $port]} {
        lappend moved $sink
      } else {
        set flip [string match sg13g2_inv_* [[[$sink getInst] getMaster] getName]]
        lappend deeper [list $next [expr {$inverted ^ $flip}]]
      }
    }
  }
  set cuts {}
  if {[llength $moved] > 0} {
    lappend cuts [list $net $moved $inverted]
  }
  foreach next $deeper {
    lappend cuts {*}[data_cuts {*}[lindex $next 0] $inst $port [lindex $next 1]]
  }
  return $cuts
}

set held {}
set ports 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach port {A B} {
    if {[$inst findITerm ${port}_WEN] eq "NULL"} {
      continue
    }
    incr ports
    foreach pin [list ${port}_WEN ${port}_REN ${port}_BIST_WEN ${port}_BIST_REN] {
      set iterm [$inst findITerm $pin]
      lappend held [list [pin_name $iterm] [$iterm getNet] [list $iterm] 0]
    }

    set root ""
    foreach iterm [$inst getITerms] {
      if {![string match "${port}_BIST_DIN*" [[$iterm getMTerm] getName]]} {
        continue
      }
      set net [lindex [buffer_root $iterm] 0]
      if {$root eq ""} {
        set root $net
      } elseif {[$net getName] ne [$root getName]} {
        eco_fail "[pin_name $iterm] comes from [$net getName], not [$root getName]"
      }
    }
    set driver [driver_of $root]
    set cuts [data_cuts $root $inst $port 0]
    puts "eco2: [$inst getName] ${port}_BIST_DIN from [pin_name $driver] on [$root getName], held at [llength $cuts] nets"
    set index 0
    foreach cut $cuts {
      lassign $cut net moved inverted
      set label "[$inst getName]/${port}_BIST_DIN"
      if {[llength $cuts] > 1} {
        append label "_$index"
      }
      lappend held [list $label $net $moved $inverted]
      incr index
    }
  }
}
if {$ports != 11} {
  eco_fail "$ports macro ports, not 11"
}
set output_pads {}
foreach bit {0 1 2 3 4 5 6 7} {
  lappend output_pads u_pad_east_out_data_$bit
}
lappend output_pads u_pad_east_out_valid u_pad_east_out_sof u_pad_east_out_clk u_pad_south_ring_sdo \
  u_pad_south_status_1 u_pad_south_status_2 u_pad_north_bist_done u_pad_north_bist_fail
foreach pad $output_pads {
  set iterm [eco_pin $pad c2p]
  lappend held [list [pin_name $iterm] [$iterm getNet] [list $iterm] 0]
}
foreach item $held {
  lassign $item label net
  if {$net eq "NULL"} {
    eco_fail "$label has no net"
  }
}

# the scan-enable tree: buffers from the scan_en pad, and the pins of each net of true polarity
set root [[eco_pin u_pad_north_scan_en p2c] getNet]
set tree_nets [list $root]
set queue [list [list $root 0]]
while {[llength $queue] > 0} {
  lassign [lindex $queue 0] net inverted
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    set function ""
    if {[string match sg13g2_buf_* [$master getName]]} {
      set function buffer
    } elseif {[string match sg13g2_inv_* [$master getName]]} {
      set function inverter
    }
    if {$function eq ""} {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set next_inverted [expr {$function eq "inverter" ? !$inverted : $inverted}]
        lappend queue [list [$output getNet] $next_inverted]
        if {!$next_inverted} {
          lappend tree_nets [$output getNet]
        }
      }
    }
  }
}
set tree_points {}
foreach net $tree_nets {
  foreach iterm [$net getITerms] {
    lappend tree_points [list {*}[centre [$iterm getBBox]] $net]
  }
}
puts "eco2: scan-enable tree of [llength $tree_nets] nets of true polarity, [llength $tree_points] pins"

# fillers by row, in x order
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
array set row_fillers {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend row_fillers([$box yMin]) [list [$box xMin] [$box xMax] $inst [$inst getName]]
  }
}
foreach row [array names row_fillers] {
  set row_fillers($row) [lsort -integer -index 0 $row_fillers($row)]
}
set row_ys [lsort -integer [array names row_fillers]]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
array set taken {}
array set fill_width {}
foreach master $fill_cells {
  set fill_width($master) [[[ord::get_db] findMaster $master] getWidth]
}

# Stretches of each row under Metal1 and Metal2 wiring, as scripts/eco_clear_sites.py writes them. A gate placed
# clear of them reaches Metal2 from its pins without moving another net's wires.
array set covered_starts {}
array set covered_ends {}
set clear_sites [open $::env(CLEAR_SITES)]
while {[gets $clear_sites line] >= 0} {
  set row [lindex $line 0]
  set covered_starts($row) {}
  set covered_ends($row) {}
  foreach {left right} [lrange $line 1 end] {
    lappend covered_starts($row) $left
    lappend covered_ends($row) $right
  }
}
close $clear_sites
foreach row $row_ys {
  if {![info exists covered_starts($row)]} {
    eco_fail "$::env(CLEAR_SITES) has no line for the row at $row"
  }
}

proc covered {row left right} {
  set index [lsearch -bisect -integer $::covered_starts($row) [expr {$right - 1}]]
  return [expr {$index >= 0 && [lindex $::covered_ends($row) $index] > $left}]
}

# fill cells, largest first, that the sites left of a run take again
proc refill_count {width} {
  set count 0
  foreach master $::fill_cells {
    while {$width >= $::fill_width($master)} {
      incr count
      set width [expr {$width - $::fill_width($master)}]
    }
  }
  return $count
}

# The run of whole fillers, at least one gate wide and with its first gate width clear of wiring, that is nearest
# to the point, each fill cell that the run's remainder needs counting as a further stretch of distance.
# Returns the run's start, row and end, and its fillers.
proc nearest_space {x y width} {
  set best ""
  set best_cost ""
  set rows {}
  foreach row $::row_ys {
    lappend rows [list [expr {abs($row + $::row_height / 2 - $y)}] $row]
  }
  foreach entry [lsort -integer -index 0 $rows] {
    lassign $entry dy row
    if {$best_cost ne "" && $dy >= $best_cost} {
      break
    }
    set fillers $::row_fillers($row)
    set count [llength $fillers]
    for {set first 0} {$first < $count} {incr first} {
      lassign [lindex $fillers $first] start
      set distance [expr {abs($start + $width / 2 - $x) + $dy}]
      if {$best_cost ne "" && $distance >= $best_cost} {
        continue
      }
      set end $start
      set run {}
      for {set index $first} {$index < $count} {incr index} {
        lassign [lindex $fillers $index] left right inst name
        if {$left != $end || [info exists ::taken($name)]} {
          break
        }
        lappend run $inst
        set end $right
        if {$end - $start >= $width} {
          break
        }
      }
      if {$end - $start < $width || [covered $row $start [expr {$start + $width}]]} {
        continue
      }
      set cost [expr {$distance + [refill_count [expr {$end - $start - $width}]] * $::refill_cost}]
      if {$best_cost eq "" || $cost < $best_cost} {
        set best [list $start $row $end $run]
        set best_cost $cost
      }
    }
  }
  return $best
}


proc nearest_tree_net {x y} {
  set best ""
  set best_distance ""
  foreach point $::tree_points {
    lassign $point px py net
    if {[sink_count $net] >= $::max_fanout} {
      continue
    }
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# the gates, each in the fillers nearest to its pin
set cells_before [llength [$block getInsts]]
set touched_nets {}
set added {}
set removed {}
set refills {}
# a fill cell that a split run needs counts as this much further from the pins
set refill_cost [microns_to_dbu 20]
foreach item $held {
  lassign $item label signal moved inverted
  set x 0
  set y 0
  foreach iterm $moved {
    lassign [centre [$iterm getBBox]] pin_x pin_y
    set x [expr {$x + $pin_x / [llength $moved]}]
    set y [expr {$y + $pin_y / [llength $moved]}]
  }
  set master [hold_master $inverted [llength $moved]]
  set width [$master getWidth]
  set space [nearest_space $x $y $width]
  if {$space eq ""} {
    eco_fail "no filler space for $label"
  }
  lassign $space start row end run
  set distance [expr {abs($start + $width / 2 - $x) + abs($row + $row_height / 2 - $y)}]
  if {$distance > $far_distance && [$master getName] ne [[hold_master $inverted [llength $moved] 1] getName]} {
    set master [hold_master $inverted [llength $moved] 1]
    set width [$master getWidth]
    set space [nearest_space $x $y $width]
    if {$space eq ""} {
      eco_fail "no filler space for $label"
    }
    lassign $space start row end run
  }
  set orient [[lindex $run 0] getOrient]
  set name "eco2_hold_[regsub -all {[^A-Za-z0-9]} $label _]"
  set fillers {}
  foreach filler $run {
    set ::taken([$filler getName]) 1
    lappend fillers [$filler getName]
    lappend removed [$filler getName]
    odb::dbInst_destroy $filler
  }

  # the sites that the gate leaves of a longer run take fill cells again, largest first
  set left [expr {$start + $width}]
  foreach fill_master $fill_cells {
    while {$end - $left >= $fill_width($fill_master)} {
      set fill [odb::dbInst_create $block [[ord::get_db] findMaster $fill_master] "eco2_fill_[llength $refills]"]
      $fill setOrient $orient
      $fill setLocation $left $row
      $fill setPlacementStatus PLACED
      supply_connect $fill
      lappend refills [$fill getName]
      set left [expr {$left + $fill_width($fill_master)}]
    }
  }
  set gate [odb::dbInst_create $block $master $name]
  $gate setOrient $orient
  $gate setLocation $start $row
  $gate setPlacementStatus PLACED

  set output [odb::dbNet_create $block "${name}_y"]
  set enable [nearest_tree_net {*}[centre [$gate getBBox]]]
  if {$enable eq ""} {
    eco_fail "no net of the scan-enable tree has a load to spare"
  }
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $output
  }
  if {$inverted} {
    [$gate findITerm A] connect $signal
    [$gate findITerm X] connect $output
    [$gate findITerm B] connect $enable
  } else {
    [$gate findITerm B_N] connect $signal
    [$gate findITerm Y] connect $output
    [$gate findITerm A] connect $enable
  }
  supply_connect $gate
  foreach net [list $signal $enable] {
    if {[lsearch -exact $touched_nets [$net getName]] < 0} {
      lappend touched_nets [$net getName]
    }
  }
  lappend added $name
  puts "eco2: point [pin_name [lindex $moved 0]]"
  lassign [centre [$gate getBBox]] gx gy
  puts [format "eco2: %s %s at (%.2f, %.2f) %s, holds %s on %s, scan_en from %s, %.1f um from its pins, replaces %s" \
    [[$gate getMaster] getName] $name [expr {$start / 1000.0}] [expr {$row / 1000.0}] $orient $label [$signal getName] \
    [$enable getName] [expr {(abs($gx - $x) + abs($gy - $y)) / 1000.0}] \
    [join $fillers " "]]
}

# only the new gates may move in legalisation
set start_cells {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added [$inst getName]] < 0 && [lsearch -exact $refills [$inst getName]] < 0} {
    lappend start_cells $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach {inst status} $start_cells {
  $inst setPlacementStatus $status
}
check_placement

set cells_after [llength [$block getInsts]]
if {$cells_after != $cells_before + [llength $added] + [llength $refills] - [llength $removed]} {
  eco_fail "$cells_after cells, expected $cells_before + [llength $added] + [llength $refills] - [llength $removed]"
}

# The changed nets lose their wires. The router's own session routes them with every other net held as fixed
# shapes (flow/eco2_route.tcl), since a router free to move neighbours moved two of them by a jog each.
foreach name $touched_nets {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set list [open $out/eco2_nets.txt w]
foreach name [concat $touched_nets [lmap gate $added {string cat $gate _y}]] {
  puts $list $name
}
close $list
puts "eco2: [llength $added] gates and [llength $refills] fill cells added, [llength $removed] fillers removed, [llength $touched_nets] nets rewired\
  and [llength $added] nets new"
puts "eco2: removed fillers [join $removed { }]"
write_def $out/eco2_placed.def
