source flow/settings.tcl
source flow/procs.tcl
set out $::env(OUT)

open_stage 6_place.odb 0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[llength [instances_matching $spare_pattern]] > 0} {
  error "spares: the placed database already has cells named $spare_pattern"
}

# rows by their lower edge
set first_row [lindex [$block getRows] 0]
set row_height [[$first_row getSite] getHeight]
set site_width [[$first_row getSite] getWidth]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}
set rows [lsort -integer -index 0 $rows]
set row_base [lindex $rows 0 0]

# taken stretches by row: placed cells, macros with their halo, and blockages
array set taken {}
proc take {x1 y1 x2 y2} {
  set first [expr {int(floor(double($y1 - $::row_base) / $::row_height))}]
  set last [expr {int(ceil(double($y2 - $::row_base) / $::row_height)) - 1}]
  for {set index $first} {$index <= $last} {incr index} {
    lappend ::taken([expr {$::row_base + $index * $::row_height}]) [list $x1 $x2]
  }
}

set halo [microns_to_dbu $macro_halo]
set blocked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set area [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    lappend blocked $area
    take {*}$area
  } else {
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lappend blocked $area
  take {*}$area
}

proc is_blocked {x y} {
  set core [[ord::get_db_block] getCoreArea]
  if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} {
    return 1
  }
  foreach area $::blocked {
    lassign $area x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return 1
    }
  }
  return 0
}

proc free_stretches {y x1 x2} {
  set free {}
  set cursor $x1
  if {[info exists ::taken($y)]} {
    foreach stretch [lsort -integer -index 0 $::taken($y)] {
      lassign $stretch left right
      if {$left >= $x2} {
        break
      }
      if {$left > $cursor} {
        lappend free [list $cursor $left]
      }
      set cursor [expr {max($cursor, $right)}]
    }
  }
  if {$cursor < $x2} {
    lappend free [list $cursor $x2]
  }
  return $free
}

# The free sites inside the box nearest to the point that a cell fits, leaving no gap of one site beside it.
# Returns x, y and the row's orientation, or nothing.
proc nearest_site {width box point} {
  lassign $box bx1 by1 bx2 by2
  lassign $point px py
  set best {}
  set best_cost ""
  foreach row $::rows {
    lassign $row y rx1 rx2 orient
    if {$y < $by1 || $y + $::row_height > $by2 || $rx2 <= $bx1 || $rx1 >= $bx2} {
      continue
    }
    set dy [expr {abs($y + $::row_height / 2 - $py)}]
    if {$best_cost ne "" && $dy >= $best_cost} {
      continue
    }
    foreach stretch [free_stretches $y $rx1 $rx2] {
      lassign $stretch left right
      set low [expr {max($left, $bx1)}]
      set low [expr {$rx1 + (($low - $rx1 + $::site_width - 1) / $::site_width) * $::site_width}]
      set high [expr {min($right, $bx2) - $width}]
      set high [expr {$rx1 + (($high - $rx1) / $::site_width) * $::site_width}]
      if {$low > $high} {
        continue
      }
      set want [expr {$rx1 + round(double($px - $width / 2 - $rx1) / $::site_width) * $::site_width}]
      set want [expr {min(max($want, $low), $high)}]
      foreach x [list $want [expr {$want - $::site_width}] [expr {$want + $::site_width}] \
        $low [expr {$low + $::site_width}] $high [expr {$high - $::site_width}]] {
        if {$x < $low || $x > $high || $x - $left == $::site_width || $right - $x - $width == $::site_width} {
          continue
        }
        set cost [expr {abs($x + $width / 2 - $px) + $dy}]
        if {$best_cost eq "" || $cost < $best_cost} {
          set best [list $x $y $orient]
          set best_cost $cost
        }
      }
    }
  }
  return $best
}

# a point across from an edge
proc edge_point {side edge direction along across} {
  set at [expr {$edge + $direction * $across}]
  return [expr {$side in {west east} ? [list $at $along] : [list $along $at]}]
}

# Groups along one edge. Another macro, the keep-out or a blockage can cover part of the edge, so the groups
# share out the stretches whose probes across the edge are all clear, each taking an equal length of them, one
# group per pitch or part of it. Each group's point is at the centre of its share, its box reaches across
# to the given depth.
proc groups_along {label kind side edge direction low high pitch probes across depth reach} {
  set clear {}
  set step [microns_to_dbu 1.0]
  for {set along $low} {$along <= $high} {incr along $step} {
    set free 1
    foreach probe $probes {
      if {[is_blocked {*}[edge_point $side $edge $direction $along $probe]]} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend clear $along
    }
  }
  if {[llength $clear] == 0} {
    return {}
  }
  set count [expr {max(1, int(ceil(double([llength $clear] * $step) / $pitch)))}]
  set share [expr {[llength $clear] / double($count)}]
  set half [expr {min($reach, int($share * $step / 2))}]
  set places {}
  for {set index 0} {$index < $count} {incr index} {
    set centre [lindex $clear [expr {int(($index + 0.5) * $share)}]]
    set point [edge_point $side $edge $direction $centre $across]
    lassign [edge_point $side $edge $direction [expr {max($low, $centre - $half)}] 0] x1 y1
    lassign [edge_point $side $edge $direction [expr {min($high, $centre + $half)}] $depth] x2 y2
    set area [list [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
    lappend places [list ${label}_$index $kind $point $area]
  }
  puts [format "spares: %s, %s edge, %.1f um long, %.1f um of it clear, %d groups" $label $side \
    [expr {($high - $low) / double($::dbu)}] [expr {[llength $clear] * $step / double($::dbu)}] $count]
  return $places
}

# group places: point and box, in database units
set groups {}

# macros: the pin edge is the side of the macro that its signal pins lie on
set macro_pitch [microns_to_dbu $spare_macro_pitch]
set macro_offset [microns_to_dbu $spare_macro_offset]
set macro_reach [microns_to_dbu $spare_macro_reach]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set transform [$inst getTransform]
  set xs {}
  set ys {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        set rect [odb::Rect [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        $transform apply $rect
        lappend xs [$rect xMin] [$rect xMax]
        lappend ys [$rect yMin] [$rect yMax]
      }
    }
  }
  if {[llength $xs] == 0} {
    error "spares: [$inst getName] has no signal pin shapes"
  }
  set pin_x1 [tcl::mathfunc::min {*}$xs]
  set pin_x2 [tcl::mathfunc::max {*}$xs]
  set pin_y1 [tcl::mathfunc::min {*}$ys]
  set pin_y2 [tcl::mathfunc::max {*}$ys]
  set box [$inst getBBox]
  set depths [list \
    west [expr {$pin_x2 - [$box xMin]}] east [expr {[$box xMax] - $pin_x1}] \
    south [expr {$pin_y2 - [$box yMin]}] north [expr {[$box yMax] - $pin_y1}]]
  set side [lindex [lsort -integer -stride 2 -index 1 $depths] 0]
  switch $side {
    west {set edge [$box xMin]; set direction -1; set low $pin_y1; set high $pin_y2}
    east {set edge [$box xMax]; set direction 1; set low $pin_y1; set high $pin_y2}
    south {set edge [$box yMin]; set direction -1; set low $pin_x1; set high $pin_x2}
    north {set edge [$box yMax]; set direction 1; set low $pin_x1; set high $pin_x2}
  }
  set wrapper [string map {u_ ""} [lindex [split [$inst getName] .] end-1]]
  set places [groups_along $wrapper macro $side $edge $direction $low $high $macro_pitch \
    [list $macro_offset] $macro_offset $macro_reach $macro_pitch]
  if {[llength $places] == 0} {
    error "spares: the pin edge of [$inst getName] is covered along its whole length"
  }
  lappend groups {*}$places
}

# groups at the core edge facing the chosen output pads, one for each pad, for an ECO that holds its output
set core [$block getCoreArea]
set pad_inset [microns_to_dbu $spare_pad_inset]
set pad_depth [microns_to_dbu $spare_pad_depth]
set pad_reach [microns_to_dbu $spare_pad_reach]
foreach pattern $spare_pad_patterns {
  foreach inst [instances_matching $pattern] {
    set pin [$inst findITerm c2p]
    if {![string match sg13g2_IOPad*Out* [[$inst getMaster] getName]] || $pin eq "NULL"} {
      continue
    }
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$y < [$core yMin]} {
      lassign [list south [$core yMin] 1 $x] side edge direction along
    } elseif {$y > [$core yMax]} {
      lassign [list north [$core yMax] -1 $x] side edge direction along
    } elseif {$x > [$core xMax]} {
      lassign [list east [$core xMax] -1 $y] side edge direction along
    } else {
      lassign [list west [$core xMin] 1 $y] side edge direction along
    }
    lassign [edge_point $side $edge $direction [expr {$along - $pad_reach}] 0] x1 y1
    lassign [edge_point $side $edge $direction [expr {$along + $pad_reach}] $pad_depth] x2 y2
    set area [list [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]

    # a macro's halo can reach the core edge, and then no row faces the pad
    lassign $area x1 y1 x2 y2
    set facing 0
    foreach row $rows {
      lassign $row row_y row_x1 row_x2
      if {$row_y >= $y1 && $row_y + $row_height <= $y2 && $row_x1 < $x2 && $row_x2 > $x1} {
        set facing 1
      }
    }
    if {!$facing} {
      puts "spares: no row at the core edge facing [$inst getName], no group"
      continue
    }
    set point [edge_point $side $edge $direction $along $pad_inset]
    lappend groups [list [string map [list u_pad_${side}_ ""] [$inst getName]] pad $point $area]
  }
}

# inputs of one group by level, and the tie cells that each level takes
set tie_masters {low sg13g2_tielo high sg13g2_tiehi}
set tie_pins {low {} high {}}
foreach name $spare_cells {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no cell $name"
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set level [expr {[$mterm getName] in $spare_high_pins ? "high" : "low"}]
    dict lappend tie_pins $level [list $name [$mterm getName]]
  }
}
set tie_counts [dict map {level pins} $tie_pins {expr {([llength $pins] + $spare_tie_fanout - 1) / $spare_tie_fanout}}]

proc output_of {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
      return [$mterm getName]
    }
  }
  error "spares: [$master getName] has no output"
}

# existing cells before the spares
array set start_place {}
foreach inst [$block getInsts] {
  set start_place([$inst getName]) [$inst getLocation]
}

# each group's cells, widest first, in the free sites nearest to its point
set spares {}
set ties {}
set counts [dict create macro 0 pad 0]
foreach group $groups {
  lassign $group label kind point area
  set prefix $spare_prefix$label
  set cells {}
  foreach name $spare_cells {
    lappend cells [list ${prefix}_[string map {sg13g2_ ""} $name] $name]
  }
  dict for {level count} $tie_counts {
    set master [dict get $tie_masters $level]
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [list ${prefix}_[string map {sg13g2_ ""} $master]_$index $master]
    }
  }
  set sized {}
  foreach cell $cells {
    lappend sized [list {*}$cell [[[ord::get_db] findMaster [lindex $cell 1]] getWidth]]
  }
  set farthest 0
  foreach cell [lsort -integer -decreasing -index 2 $sized] {
    lassign $cell name master_name width
    set site [nearest_site $width $area $point]
    if {$site eq ""} {
      error "spares: group $label ($kind) has no free site for $name inside\
        [lmap value $area {format %.2f [expr {$value / double($dbu)}]}]"
    }
    lassign $site x y orient
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    take $x $y [expr {$x + $width}] [expr {$y + $row_height}]
    set distance [expr {abs($x + $width / 2 - [lindex $point 0]) + abs($y + $row_height / 2 - [lindex $point 1])}]
    set farthest [expr {max($farthest, $distance)}]
  }

  # inputs tied, outputs open
  set tie_nets {}
  dict for {level pins} $tie_pins {
    set master [dict get $tie_masters $level]
    set nets {}
    for {set index 0} {$index < [dict get $tie_counts $level]} {incr index} {
      set tie [$block findInst ${prefix}_[string map {sg13g2_ ""} $master]_$index]
      set net [odb::dbNet_create $block ${prefix}_${level}_$index]
      [$tie findITerm [output_of [$tie getMaster]]] connect $net
      lappend nets $net
      lappend ties $tie
    }
    set index 0
    foreach pin $pins {
      lassign $pin name mterm
      set inst [$block findInst ${prefix}_[string map {sg13g2_ ""} $name]]
      [$inst findITerm $mterm] connect [lindex $nets [expr {$index / $spare_tie_fanout}]]
      incr index
    }
    lappend tie_nets {*}$nets
  }
  foreach name $spare_cells {
    lappend spares [$block findInst ${prefix}_[string map {sg13g2_ ""} $name]]
  }
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }
  dict incr counts $kind
  puts [format "spares: group %s (%s) at (%.2f, %.2f), %d cells, farthest %.1f um from its point" $label $kind \
    [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}] [llength $cells] \
    [expr {$farthest / double($dbu)}]]
}

# repairs leave the spares and their ties alone
foreach inst [concat $spares $ties] {
  $inst setDoNotTouch 1
}

# supplies from the grid's own connection rules
global_connect
foreach inst [concat $spares $ties] {
  foreach supply {VDD VSS} {
    set net [[$inst findITerm $supply] getNet]
    if {$net eq "NULL" || [$net getName] ne $supply} {
      error "spares: [$inst getName] has $supply on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
    }
  }
}

# a fence with members keeps other cells out, so a spare inside it joins it
foreach region [$block getRegions] {
  set members [llength [$region getRegionInsts]]
  set inside 0
  foreach boundary [$region getBoundaries] {
    foreach inst [concat $spares $ties] {
      set box [$inst getBBox]
      set overlap [expr {[$box xMin] < [$boundary xMax] && [$box xMax] > [$boundary xMin] && \
        [$box yMin] < [$boundary yMax] && [$box yMax] > [$boundary yMin]}]
      set within [expr {[$box xMin] >= [$boundary xMin] && [$box xMax] <= [$boundary xMax] && \
        [$box yMin] >= [$boundary yMin] && [$box yMax] <= [$boundary yMax]}]
      if {!$overlap} {
        continue
      }
      if {$members > 0 && !$within} {
        error "spares: [$inst getName] straddles the edge of region [$region getName]"
      }
      if {$members > 0} {
        $region addInst $inst
      }
      incr inside
    }
  }
  puts "spares: region [$region getName] ([$region getRegionType]) has $members members; $inside spare and tie cells lie in it[expr {$members > 0 ? " and join it" : ""}]"
}

detailed_placement
check_placement -verbose

# no existing cell may move
set moved 0
set largest 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists start_place($name)]} {
    continue
  }
  lassign $start_place($name) x0 y0
  lassign [$inst getLocation] x1 y1
  set shift [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  if {$shift > 0} {
    incr moved
    set largest [expr {max($largest, $shift)}]
  }
}
puts [format "spares: %d existing cells moved in legalisation, largest displacement %.2f um" $moved [expr {$largest / double($dbu)}]]
if {$moved > 0} {
  error "spares: legalisation moved $moved existing cells"
}

# counts by function and strength, and the share of logic cells
set functions [dict create]
set strengths [dict create]
foreach inst $spares {
  regexp {^sg13g2_(.+)_([0-9]+)$} [[$inst getMaster] getName] -> function strength
  dict incr functions $function
  dict incr strengths $strength
}
set logic [logic_cell_count]
puts "spares: [llength $groups] groups ([dict get $counts macro] at macro pin edges, [dict get $counts pad] facing pads),\
  [llength $spares] gates and [llength $ties] ties"
puts "spares: by function [join [lmap {name count} $functions {string cat $name " " $count}] {, }]"
puts "spares: by strength [join [lmap {name count} [lsort -stride 2 -index 0 $strengths] {string cat $name " " $count}] {, }]"
puts [format "spares: %d gates are %.2f%% of %d logic cells (standard cells other than buffers, delay cells, ties, fill,\
  decap, antenna cells and spares)" [llength $spares] [expr {100.0 * [llength $spares] / $logic}] $logic]

write_db $out/6_spares.odb
write_def $out/6_spares.def
write_verilog $out/6_spares.v
