# spare cells of a compact layout, and how near the unused ones stand to the pins that release 1.2's ECO held
# environment: DEF (the layout), HELD_PINS (release 1.2's held pins as scripts/eco_held_pins.py lists them),
# LAYOUT_SETTINGS (the compact settings)
source flow/settings.tcl
source flow/procs.tcl

proc report_fail {message} {
  puts "check spares: FAIL ($message)"
  exit 1
}

foreach variable {DEF HELD_PINS} {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    report_fail "no readable $variable"
  }
}
if {![info exists spare_pattern]} {
  report_fail "the settings have no spare_pattern; LAYOUT_SETTINGS must name the compact settings"
}

# held pins by the names that the compact layout keeps: pin, function of its gate, gate
set file [open $::env(HELD_PINS)]
set listing [read $file]
close $file
set held {}
set listed [dict create]
foreach line [split $listing \n] {
  if {[string trim $line] eq "" || [string match #* $line]} {
    continue
  }
  if {![regexp {^(\S+/\S+) (nor2b|or2) (\S+)$} $line -> pin function gate]} {
    report_fail "unread held pin line in $::env(HELD_PINS): $line"
  }
  if {[dict exists $listed $pin]} {
    report_fail "$pin twice in $::env(HELD_PINS)"
  }
  dict set listed $pin 1
  lappend held [list $pin $function $gate]
}
if {[llength $held] == 0} {
  report_fail "no held pins in $::env(HELD_PINS)"
}

read_views
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# spare gates, their ties left out; an unused one still has its output open
set spares {}
set functions [dict create]
set strengths [dict create]
set unused 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match $spare_pattern [$inst getName]] || [string match sg13g2_tie* $master]} {
    continue
  }
  if {![regexp {^sg13g2_(.+)_([0-9]+)$} $master -> function strength]} {
    report_fail "spare [$inst getName] is a $master"
  }
  dict incr functions $function
  dict incr strengths $strength
  set open 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      set open 0
    }
  }
  if {$open} {
    set box [$inst getBBox]
    lappend spares [list $function [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
      [$inst getName]]
    incr unused
  }
}

set logic [logic_cell_count]
set total [tcl::mathop::+ 0 {*}[dict values $functions]]
puts "spares: $total gates, $unused of them unused, in $::env(DEF)"
puts "spares: by function [join [lmap {name count} $functions {string cat $name " " $count}] {, }]"
puts "spares: by strength [join [lmap {name count} [lsort -stride 2 -index 0 $strengths] {string cat $name " " $count}] {, }]"
if {$logic > 0} {
  puts [format "spares: %.2f%% of %d logic cells (standard cells other than buffers, delay cells, ties, fill, decap,\
    antenna cells and spares)" [expr {100.0 * $total / $logic}] $logic]
}

# Functions that can hold a pin as its ECO gate did. An and2 holds at 0 as a nor2b does when it takes scan_en's
# complement, which the scan-enable tree's inverters carry and every group's own inverter can make.
set holders {nor2b {nor2b and2} or2 {or2}}
set limit [microns_to_dbu $spare_served_distance]
set served [dict create pad 0 macro 0]
set held_by_kind [dict create pad 0 macro 0]
set missing {}
set distances {}
foreach item $held {
  lassign $item pin function gate
  if {![regexp {^(.*)/([^/]+)$} $pin -> name term]} {
    report_fail "unread held pin $pin"
  }
  set inst [$block findInst $name]
  set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $term]}]
  if {$iterm eq "NULL"} {
    lappend missing $pin
    puts "held $pin: not in the layout"
    continue
  }
  set pin_kind [expr {[string match PAD* [[$inst getMaster] getType]] ? "pad" : "macro"}]
  dict incr held_by_kind $pin_kind
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set nearest ""
  foreach spare $spares {
    lassign $spare kind spare_x spare_y spare_name
    if {$kind ni [dict get $holders $function]} {
      continue
    }
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $spare_name
    }
  }
  if {$best eq ""} {
    puts "held $pin ($function): no unused spare that can hold it"
    lappend distances ""
    continue
  }
  lappend distances $best
  if {$best <= $limit} {
    dict incr served $pin_kind
  }
  puts [format "held %s (%s, %s): %.1f um to %s" $pin $function $gate [expr {$best / double($dbu)}] $nearest]
}

set count [llength $held]
set measured [lsort -integer [lsearch -all -inline -not -exact $distances ""]]
if {[llength $measured] > 0} {
  set median [lindex $measured [expr {[llength $measured] / 2}]]
  set worst [lindex $measured end]
  puts [format "spares: distance to held pins, median %.1f um, largest %.1f um" [expr {$median / double($dbu)}] \
    [expr {$worst / double($dbu)}]]
}

# pad pins and macro pins, each held to the share
set shares {}
set short {}
foreach kind {pad macro} {
  set pins [dict get $held_by_kind $kind]
  set share [expr {$pins > 0 ? double([dict get $served $kind]) / $pins : 0.0}]
  set figure [format "%s pins %d of %d, %.1f%%" $kind [dict get $served $kind] $pins [expr {100.0 * $share}]]
  puts [format "spares: %s with a suitable unused spare within %.0f um" $figure $spare_served_distance]
  lappend shares $figure
  if {$share < $spare_served_share} {
    lappend short $kind
  }
}
set detail [format "%s within %.0f um, target %.0f%% each; %d spares" [join $shares ", "] $spare_served_distance \
  [expr {100.0 * $spare_served_share}] $total]
if {$count == 0 || $total == 0 || [llength $missing] > 0 || [llength $short] > 0} {
  if {[llength $missing] > 0} {
    append detail "; [llength $missing] held pins not in the layout"
  }
  if {$total == 0} {
    append detail "; no spares named $spare_pattern"
  }
  report_fail $detail
}
puts "check spares: pass ($detail)"
