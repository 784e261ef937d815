# writes the sign-off feed points of VDD and VSS, one on each core supply pad: the middle of the widest strap
# that joins the pad to its ring, within the pad's outline
# environment: DEF (a routed layout)
source flow/settings.tcl
source flow/procs.tcl
read_views
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

foreach {net master} {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss} {
  # straps of the net on the top layers that leave the core
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [$shape getWireShapeType] ne "STRIPE"} {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      if {$layer ni {TopMetal1 TopMetal2}} {
        continue
      }
      if {[$shape xMin] < [$core xMin] || [$shape xMax] > [$core xMax] || [$shape yMin] < [$core yMin] ||
          [$shape yMax] > [$core yMax]} {
        lappend straps [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }

  set points {}
  set seen {}
  set farthest 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] px1 py1 px2 py2
    # the edge decides which way a strap crosses into the pad
    set across [expr {$py2 <= [$core yMin] || $py1 >= [$core yMax] ? "y" : "x"}]

    # the widest strap that runs out of the pad's outline toward the core
    set best ""
    set best_width 0
    foreach strap $straps {
      lassign $strap layer x1 y1 x2 y2
      if {$x2 <= $px1 || $x1 >= $px2 || $y2 <= $py1 || $y1 >= $py2} {
        continue
      }
      if {$across eq "x"} {
        set leaves [expr {$x1 < $px1 || $x2 > $px2}]
        set width [expr {min($y2, $py2) - max($y1, $py1)}]
      } else {
        set leaves [expr {$y1 < $py1 || $y2 > $py2}]
        set width [expr {min($x2, $px2) - max($x1, $px1)}]
      }
      if {$leaves && $width > $best_width} {
        set best $strap
        set best_width $width
      }
    }
    if {$best eq ""} {
      error "$net: no strap joins [$inst getName] to the grid"
    }
    lassign $best layer x1 y1 x2 y2
    set x [expr {(max($x1, $px1) + min($x2, $px2)) / 2}]
    set y [expr {(max($y1, $py1) + min($y2, $py2)) / 2}]
    set distance [expr {hypot(max($px1 - $x, 0, $x - $px2), max($py1 - $y, 0, $y - $py2)) / double($dbu)}]
    set farthest [expr {max($farthest, $distance)}]
    set point [format {["%s", %.3f, %.3f]} $layer [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    if {$point in $seen} {
      error "$net: [$inst getName] shares its feed point $point with another pad"
    }
    lappend seen $point
    lappend points $point
  }
  if {[llength $points] != 6} {
    error "$net: [llength $points] supply pads, the plan has six"
  }
  puts "# $net: [llength $points] feed points, one on each supply pad's strap, the farthest [format %.1f $farthest] um outside its pad"
  puts "sources.$net = \[[join $points {, }]\]"
}
