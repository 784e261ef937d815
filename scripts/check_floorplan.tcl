# holds a layout to the floorplan and scan targets of the specification
# environment: DEF (the layout), STAGE (scan: after the scan swap, placed: after placement, routed: with the clock
# trees as well)
source flow/settings.tcl
source flow/procs.tcl

set failures 0
set checks 0
set pending {}
if {[file exists signoff/pending]} {
  set file [open signoff/pending]
  foreach line [split [read $file] \n] {
    if {[regexp {^floorplan_(\S+)\s+(.*)$} $line -> name reason]} {
      dict set pending $name $reason
    }
  }
  close $file
}
proc verdict {name ok detail} {
  incr ::checks
  if {$ok} {
    puts "check $name: pass ($detail)"
  } elseif {[dict exists $::pending $name]} {
    puts "check $name: FAIL, pending ($detail; [dict get $::pending $name])"
  } else {
    puts "check $name: FAIL ($detail)"
    incr ::failures
  }
}

if {![info exists ::env(STAGE)] || $::env(STAGE) ni {scan placed routed}} {
  puts "floorplan check: FAIL (STAGE must be scan, placed or routed)"
  exit 1
}

read_views
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_low_x [expr {[$core xMin] / double($dbu)}]
set core_low_y [expr {[$core yMin] / double($dbu)}]
set core_high_x [expr {[$core xMax] / double($dbu)}]
set core_high_y [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_high_x - $core_low_x}]
set core_height [expr {$core_high_y - $core_low_y}]
set keepout [list [expr {$core_high_x - $keepout_side}] [expr {$core_high_y - $keepout_side}] $core_high_x $core_high_y]

proc box_microns {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc is_pad_ring_cell {name} {
  return [expr {[string match sg13g2_IOPad* $name] || [string match sg13g2_Filler* $name] || \
    $name in {sg13g2_Corner bondpad_70x70}}]
}

if {$::env(STAGE) eq "scan"} {
  # utilization: cells and macros over the core less the keep-out
  set used 0.0
  set plain 0
  set scanned 0
  set unconnected 0
  set scan_enable [[[$block findInst u_pad_north_scan_en] findITerm p2c] getNet]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_pad_ring_cell [$master getName]]} {
      continue
    }
    set used [expr {$used + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[is_scan_candidate $inst]} {
      incr plain
    }
    if {[string match sg13g2_sdf* [$master getName]]} {
      incr scanned
      if {[[$inst findITerm SCE] getNet] ne $scan_enable} {
        incr unconnected
      }
    }
  }
  set free [expr {$core_width * $core_height - $keepout_side * $keepout_side}]
  set utilization [expr {$used / $free}]
  # the outline is fixed at the freeze; the utilization that results is reported, and the core and die
  # must be the fixed ones, the core's width within the one site that the row grid rounds off
  set die [$block getDieArea]
  set die_width [expr {([$die xMax] - [$die xMin]) / double($dbu)}]
  set die_height [expr {([$die yMax] - [$die yMin]) / double($dbu)}]
  puts "utilization: [format %.4f $utilization] of a core of [format %.2f $core_width] x [format %.2f $core_height] um less the keep-out (planned [format %.2f $::utilization])"
  verdict utilization [expr {abs($utilization - $::utilization) <= 0.01}] \
    "[format %.4f $utilization] against the planned [format %.2f $::utilization], within 0.01"
  verdict outline [expr {abs($core_width - $::core_side) < $::site_width && abs($core_height - $::core_side) < 0.01 && \
    abs($die_width - $::die_side) < 0.01 && abs($die_height - $::die_side) < 0.01}] \
    "core [format %.2f $core_width] x [format %.2f $core_height] um, die [format %.2f $die_width] x [format %.2f $die_height] um, fixed at $::core_side and $::die_side um"
  verdict scan_flops [expr {$plain == 0 && $scanned > 0 && $unconnected == 0}] \
    "$scanned scan flops, $plain registers still plain, $unconnected scan enables not on scan_en"
}

if {$::env(STAGE) in {placed routed}} {
  # keep-out: no rows, cells or macros, and obstructions on Metal1 to Metal5
  set inside {}
  foreach inst [$block getInsts] {
    if {[is_pad_ring_cell [[$inst getMaster] getName]]} {
      continue
    }
    if {[overlaps [box_microns [$inst getBBox]] $keepout]} {
      lappend inside [$inst getName]
    }
  }
  set rows 0
  foreach row [$block getRows] {
    if {[overlaps [box_microns [$row getBBox]] $keepout]} {
      incr rows
    }
  }
  verdict keepout_cells [expr {[llength $inside] == 0 && $rows == 0}] \
    "[llength $inside] instances and $rows rows in the north-east [format %.0f $keepout_side] um square"
  set covered {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lassign [box_microns $box] x1 y1 x2 y2
    lassign $keepout kx1 ky1 kx2 ky2
    if {$x1 <= $kx1 + 0.01 && $y1 <= $ky1 + 0.01 && $x2 >= $kx2 - 0.01 && $y2 >= $ky2 - 0.01} {
      lappend covered [[$box getTechLayer] getName]
    }
  }
  set missing {}
  foreach layer $keepout_layers {
    if {$layer ni $covered} {
      lappend missing $layer
    }
  }
  verdict keepout_layers [expr {[llength $missing] == 0}] "layers without an obstruction over the keep-out: [list $missing]"

  # macros: planned orientation, and the planned place within a row and a few sites
  foreach {wrapper orientation x y} $macro_plan {
    set inst [macro_of_wrapper $wrapper]
    lassign [box_microns [$inst getBBox]] x1 y1 x2 y2
    set want_x [expr {$x < 0 ? $core_high_x + $x - ($x2 - $x1) : $core_low_x + $x}]
    set want_y [expr {$y < 0 ? $core_high_y + $y - ($y2 - $y1) : $core_low_y + $y}]
    set placed [expr {abs($x1 - $want_x) < 2.0 && abs($y1 - $want_y) < $row_height}]
    set turned [expr {[$inst getOrient] eq $orientation}]
    set legal [expr {$x1 >= $core_low_x && $y1 >= $core_low_y && $x2 <= $core_high_x && $y2 <= $core_high_y}]
    verdict macro_$wrapper [expr {$placed && $turned && $legal && ![overlaps [list $x1 $y1 $x2 $y2] $keepout]}] \
      "[$inst getOrient] at [format %.2f [expr {$x1 - $core_low_x}]], [format %.2f [expr {$y1 - $core_low_y}]] in the core, planned $orientation at $x, $y"
  }

  # macros: no two closer than the halo
  set close {}
  set macros [lmap {wrapper orientation x y} $macro_plan {set wrapper}]
  foreach first $macros {
    foreach second [lrange $macros [expr {[lsearch $macros $first] + 1}] end] {
      lassign [box_microns [[macro_of_wrapper $first] getBBox]] ax1 ay1 ax2 ay2
      set grown [list [expr {$ax1 - $macro_halo + 0.01}] [expr {$ay1 - $macro_halo + 0.01}] \
        [expr {$ax2 + $macro_halo - 0.01}] [expr {$ay2 + $macro_halo - 0.01}]]
      if {[overlaps $grown [box_microns [[macro_of_wrapper $second] getBBox]]]} {
        lappend close "$first-$second"
      }
    }
  }
  verdict macro_spacing [expr {[llength $close] == 0}] "macro pairs closer than the $macro_halo um halo: [list $close]"

  # the gap between the west sample macros faces the sample_clk and sample_valid pads
  set gap_low [lindex [box_microns [[macro_of_wrapper u_smem0] getBBox]] 3]
  set gap_high [lindex [box_microns [[macro_of_wrapper u_smem1] getBBox]] 1]
  set outside {}
  foreach name {sample_clk sample_valid} {
    lassign [box_microns [[$block findInst u_pad_west_$name] getBBox]] x1 y1 x2 y2
    if {$y2 <= $gap_low || $y1 >= $gap_high} {
      lappend outside "$name from [format %.1f $y1] to [format %.1f $y2]"
    }
  }
  verdict sample_gap [expr {[llength $outside] == 0}] \
    "gap from [format %.1f $gap_low] to [format %.1f $gap_high] um, pads that do not face it: [list $outside]"

  # pads: each on the side that the plan gives it
  set die [box_microns [$block getDieArea]]
  lassign $die die_x1 die_y1 die_x2 die_y2
  foreach side {north east south west} {
    set wrong {}
    foreach name $pad_order($side) {
      set inst [$block findInst u_pad_${side}_$name]
      if {$inst eq "NULL"} {
        lappend wrong $name
        continue
      }
      lassign [box_microns [$inst getBBox]] x1 y1 x2 y2
      set at [dict create \
        north [expr {$y2 > $die_y2 - $pad_depth - $ring_offset - 1.0}] \
        south [expr {$y1 < $die_y1 + $pad_depth + $ring_offset + 1.0}] \
        east [expr {$x2 > $die_x2 - $pad_depth - $ring_offset - 1.0}] \
        west [expr {$x1 < $die_x1 + $pad_depth + $ring_offset + 1.0}]]
      if {![dict get $at $side]} {
        lappend wrong $name
      }
    }
    verdict pads_$side [expr {[llength $wrong] == 0}] "[llength $pad_order($side)] pads, misplaced: [list $wrong]"
  }

  # routing layers: signals no higher than Metal5
  verdict routing_layers [expr {$signal_layers eq "Metal2-Metal5"}] "signal layers $signal_layers"
  set high {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getName] in {TopMetal1 TopMetal2}} {
        lappend high [$net getName]
        break
      }
    }
  }
  verdict signal_wires [expr {[llength $high] == 0}] "[llength $high] signal nets on TopMetal1 or TopMetal2"

  # scan chains: walk each from its output pad back to its input pad through buffers and delay cells
  proc driving_cell {net} {
    set inversions 0
    for {set depth 0} {$depth < 16} {incr depth} {
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL"} {
        return NULL
      }
      set master [[$driver getMaster] getName]
      if {[string match sg13g2_inv* $master]} {
        incr inversions
      } elseif {![string match sg13g2_buf* $master] && ![string match sg13g2_dlygate* $master]} {
        return [expr {$inversions % 2 ? "NULL" : $driver}]
      }
      set net [[$driver findITerm A] getNet]
    }
    return NULL
  }
  # spare flops stay off the chains, under their own name pattern
  set scan_total 0
  set spares 0
  foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      if {$spare_pattern ne "" && [string match $spare_pattern [$inst getName]]} {
        incr spares
      } else {
        incr scan_total
      }
    }
  }
  set stitched 0
  foreach number {0 1 2 3 4 5 6 7} {
    set length 0
    set flops_of($number) {}
    set ends "open"
    set cell [driving_cell [[[$block findInst u_pad_south_scan_out_$number] findITerm c2p] getNet]]
    while {$cell ne "NULL" && $length <= $scan_total} {
      set master [[$cell getMaster] getName]
      if {[string match sg13g2_IOPadIn $master]} {
        set ends [$cell getName]
        break
      }
      if {![string match sg13g2_sdf* $master]} {
        set ends "a $master"
        break
      }
      incr length
      lappend flops_of($number) $cell
      set cell [driving_cell [[$cell findITerm SCD] getNet]]
    }
    set length_of($number) $length
    incr stitched $length
    verdict scan_chain_$number [expr {$ends eq "u_pad_north_scan_in_$number" && $length > 0}] \
      "$length flops from scan_out\[$number\] back to $ends"
  }
  verdict scan_coverage [expr {$stitched == $scan_total}] \
    "$stitched of $scan_total scan flops on the chains, $spares spare flops named $spare_pattern left off"
  set groups {}
  foreach group {0 1 2 3} {
    set first $length_of([expr {2 * $group}])
    set second $length_of([expr {2 * $group + 1}])
    verdict scan_pair_$group [expr {abs($first - $second) <= 1}] "chains of group $group hold $first and $second flops"
    lappend groups [expr {$first + $second}]
  }
  set largest [tcl::mathfunc::max {*}$groups]
  set smallest [tcl::mathfunc::min {*}$groups]
  verdict scan_groups [expr {$smallest > 0 && $largest <= 1.1 * $smallest}] "groups hold $groups flops"

  # Chain order. In serpentine order a link inside a band of rows (60 um, as the stitch takes them) steps less than
  # the band's height in y, and the links from band to band step at most two heights for each band that the chain
  # spans. Leaving out its 32 longest steps, more than the falling-edge flops at a chain's head and the links around
  # its end swaps need, a chain's mean step in y is then under the height times 1 + 2 bands / links. That holds
  # where the stitch found the flops, and the placement after it moves them, mostly with their neighbours. Ordered
  # along the bands alone, successive flops lie anywhere in the chain's height.
  if {$scan_serpentine} {
    set band 60.0
    set longest 32
    set wire 0.0
    set links 0
    set worst {}
    set short {}
    foreach number {0 1 2 3 4 5 6 7} {
      set steps {}
      set heights {}
      set previous {}
      foreach inst $flops_of($number) {
        lassign [$inst getLocation] x y
        set x [expr {$x / double($dbu)}]
        set y [expr {$y / double($dbu)}]
        if {$previous ne ""} {
          lassign $previous previous_x previous_y
          lappend steps [expr {abs($y - $previous_y)}]
          set wire [expr {$wire + abs($x - $previous_x) + abs($y - $previous_y)}]
          incr links
        }
        set previous [list $x $y]
        lappend heights $y
      }
      set kept [lrange [lsort -real $steps] 0 end-$longest]
      if {[llength $kept] == 0} {
        lappend short $number
        continue
      }
      set lowest [tcl::mathfunc::min {*}$heights]
      set highest [tcl::mathfunc::max {*}$heights]
      set bands [expr {int($highest / $band) - int($lowest / $band) + 1}]
      set mean [expr {[tcl::mathop::+ {*}$kept] / [llength $kept]}]
      set limit [expr {$band * (1.0 + 2.0 * $bands / [llength $kept])}]
      if {$worst eq "" || $mean / $limit > [lindex $worst 0]} {
        set worst [list [expr {$mean / $limit}] $number $mean $limit]
      }
    }
    if {[llength $short] > 0} {
      verdict scan_order 0 "chains [join $short {, }] have $longest links or fewer to judge"
    } else {
      lassign $worst ratio number mean limit
      verdict scan_order [expr {$ratio < 1.0}] [format "worst chain %d steps %.1f um in y on average without its %d\
        longest steps, %.1f um at most in serpentine order; %.1f um a link over all chains" $number $mean $longest \
        $limit [expr {$wire / $links}]]
    }
  } else {
    puts "scan order: along the bands, as release 1.0 was stitched, not checked"
  }

  # spare gates, their ties left out, as a share of the logic cells
  if {$spare_pattern ne ""} {
    set gates 0
    foreach inst [instances_matching $spare_pattern] {
      if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
        incr gates
      }
    }
    set logic [logic_cell_count]
    set share [expr {$logic > 0 ? double($gates) / $logic : 0.0}]
    lassign $spare_share low high
    verdict spare_share [expr {$share >= $low && $share <= $high}] [format "%d spare gates, %.2f%% of %d logic cells,\
      from %.0f%% to %.0f%%" $gates [expr {100.0 * $share}] $logic [expr {100.0 * $low}] [expr {100.0 * $high}]]
  }
}

# Viterbi fence: every register that the pattern names is a member, and once placed every member stands inside.
# Release 1.0's fence, taken at the floorplan, lost its registers at the scan swap; its layout stays as it is.
set region [$block findRegion acs_array]
if {$fence_stage eq "floorplan"} {
  set members [expr {$region eq "NULL" ? 0 : [llength [$region getRegionInsts]]}]
  puts "fence acs_array: taken at the floorplan, $members members, not checked"
} elseif {$region eq "NULL"} {
  verdict fence_members 0 "no region acs_array"
} else {
  set registers 0
  set strays {}
  foreach inst [instances_matching $acs_pattern] {
    if {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
      incr registers
      if {[$inst getRegion] ne $region} {
        lappend strays [$inst getName]
      }
    }
  }
  verdict fence_members [expr {$registers > 0 && [llength $strays] == 0}] \
    "[expr {$registers - [llength $strays]}] of $registers registers named $acs_pattern in the fence, [llength [$region getRegionInsts]] members"
  if {$::env(STAGE) in {placed routed}} {
    set fences [lmap boundary [$region getBoundaries] {box_microns $boundary}]
    set outside {}
    foreach inst [$region getRegionInsts] {
      lassign [box_microns [$inst getBBox]] x1 y1 x2 y2
      set within 0
      foreach fence $fences {
        lassign $fence fx1 fy1 fx2 fy2
        if {$x1 >= $fx1 && $y1 >= $fy1 && $x2 <= $fx2 && $y2 <= $fy2} {
          set within 1
        }
      }
      if {!$within || [$inst getPlacementStatus] in {NONE UNPLACED}} {
        lappend outside [$inst getName]
      }
    }
    set detail "[llength $outside] of [llength [$region getRegionInsts]] members outside\
      [join [lmap fence $fences {format "(%.2f, %.2f) to (%.2f, %.2f)" {*}$fence}]]"
    if {[llength $outside] > 0} {
      append detail ", such as [lindex $outside 0]"
    }
    verdict fence_inside [expr {[llength $outside] == 0}] $detail
  }
  if {$::env(STAGE) eq "routed"} {
    # the tree's leaves of the fenced registers stand inside with them
    set leaves 0
    set strays {}
    set wire 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      set driver NULL
      set sinks 0
      set fenced 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } else {
          incr sinks
          set sink [$iterm getInst]
          if {[$sink getRegion] eq $region && [regexp {^sg13g2_s?df} [[$sink getMaster] getName]]} {
            incr fenced
          }
        }
      }
      if {$driver eq "NULL" || $sinks == 0 || $fenced < $sinks} {
        continue
      }
      incr leaves
      if {[$driver getRegion] ne $region} {
        lappend strays [$driver getName]
      }
      if {[$net getWire] ne "NULL"} {
        incr wire [[$net getWire] getLength]
      }
    }
    set detail [format "%d of %d leaf nets of fenced registers driven from inside the fence, %.0f um of wire on average" \
      [expr {$leaves - [llength $strays]}] $leaves [expr {$leaves > 0 ? $wire / double($dbu) / $leaves : 0.0}]]
    if {[llength $strays] > 0} {
      append detail ", such as [lindex $strays 0]"
    }
    verdict fence_leaves [expr {$leaves > 0 && [llength $strays] == 0}] $detail
  }
}

puts "floorplan check: $checks checks, $failures failed"
if {$checks == 0 || $failures > 0} {
  exit 1
}
