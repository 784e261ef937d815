proc hook_after_read {} {}
proc hook_before_place {} {}
proc hook_after_tree {} {}

proc microns_to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc instances_matching {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# serpentine order over bands of rows, so that neighbours in a chain are neighbours on the die
proc serpentine {entries} {
  set band [microns_to_dbu 60.0]
  set keyed {}
  foreach entry $entries {
    lassign $entry inst x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  # lsort is stable, so the outer sort decides and the inner one only breaks its ties
  if {$::scan_serpentine} {
    set sorted [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  } else {
    set sorted [lsort -integer -index 1 [lsort -integer -index 0 $keyed]]
  }
  set ordered {}
  foreach item $sorted {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# standard cells other than buffers and delay cells (the clock trees' among them), ties, fill, decap and antenna
# cells, and spares
proc logic_cell_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match $::spare_pattern [$inst getName]] || \
      [regexp {^sg13g2_(buf|dlygate|tiehi|tielo|fill|decap|antenna)} [$master getName]]} {
      continue
    }
    incr count
  }
  return $count
}

proc is_scan_candidate {inst} {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_dfrbp* $master]} {
    return 0
  }
  foreach pattern $::scan_exclude {
    if {[string match $pattern [$inst getName]]} {
      return 0
    }
  }
  return 1
}

proc pads_of_side {side} {
  set pads {}
  foreach name $::pad_order($side) {
    set inst [[ord::get_db_block] findInst u_pad_${side}_$name]
    if {$inst eq "NULL"} {
      error "no pad u_pad_${side}_$name"
    }
    lappend pads [$inst getName]
  }
  return $pads
}

proc macro_of_wrapper {wrapper} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *.${wrapper}.u_macro [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro of $wrapper: [llength $found] matches"
  }
  return [lindex $found 0]
}

# moves every pin of the pad ring's abutment nets of one bus onto the supply net
proc join_ring_nets {bus supply} {
  set block [ord::get_db_block]
  set target [$block findNet $supply]
  set moved 0
  foreach net [$block getNets] {
    if {![string match *.${bus}_RING [$net getName]] && [$net getName] ne "${bus}_RING"} {
      continue
    }
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $target
      incr moved
    }
    foreach bterm [$net getBTerms] {
      odb::dbBTerm_destroy $bterm
    }
    odb::dbNet_destroy $net
  }
  if {[$target getBTerms] eq ""} {
    set pin [odb::dbBTerm_create $target $supply]
    $pin setIoType INOUT
    $pin setSigType [$target getSigType]
  }
  puts "pad ring: $moved pins of the $bus bus on $supply"
}

proc remove_rows_in {box} {
  lassign [lmap value $box {microns_to_dbu $value}] x1 y1 x2 y2
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set bbox [$row getBBox]
    if {[$bbox yMax] <= $y1 || [$bbox yMin] >= $y2 || [$bbox xMax] <= $x1 || [$bbox xMin] >= $x2} {
      continue
    }
    set site [$row getSite]
    set width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set left [$bbox xMin]
    set right [$bbox xMax]
    set y [$bbox yMin]
    odb::dbRow_destroy $row
    if {$x1 > $left} {
      set count [expr {($x1 - $left) / $width}]
      odb::dbRow_create $block ${name}_west $site $left $y $orient HORIZONTAL $count $width
    }
    if {$x2 < $right} {
      set start [expr {$left + (($x2 - $left + $width - 1) / $width) * $width}]
      set count [expr {($right - $start) / $width}]
      if {$count > 0} {
        odb::dbRow_create $block ${name}_east $site $start $y $orient HORIZONTAL $count $width
      }
    }
  }
}

proc blockage_box {box} {
  lassign [lmap value $box {microns_to_dbu $value}] x1 y1 x2 y2
  odb::dbBlockage_create [ord::get_db_block] $x1 $y1 $x2 $y2
}

proc obstruction_box {box layer_name} {
  lassign [lmap value $box {microns_to_dbu $value}] x1 y1 x2 y2
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  odb::dbObstruction_create [ord::get_db_block] $layer $x1 $y1 $x2 $y2
}

proc fence_instances {name box insts} {
  lassign [lmap value $box {microns_to_dbu $value}] x1 y1 x2 y2
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  add_to_fence $name $insts
}

proc add_to_fence {name insts} {
  set region [[ord::get_db_block] findRegion $name]
  foreach inst $insts {
    if {![[$inst getMaster] isBlock]} {
      $region addInst $inst
    }
  }
  puts "fence $name: [llength [$region getRegionInsts]] instances"
}

# A cell that drives only a fence's members joins the fence, since the legaliser keeps every other cell out. The
# tree stage legalises its own buffers, and left the leaves of the fenced registers at the fence's edge, so after
# it such a cell moves to the middle of its loads; later repairs' buffers join where they stand inside.
proc fence_drivers {{move 0}} {
  if {!$::fence_drivers} {
    return
  }
  set block [ord::get_db_block]
  foreach region [$block getRegions] {
    set members [$region getRegionInsts]
    if {[llength $members] == 0} {
      continue
    }
    array unset member
    foreach inst $members {
      set member([$inst getName]) 1
    }
    set boundaries [$region getBoundaries]
    set added 0
    set moved 0
    set pass 0
    set changed 1
    while {$changed} {
      set changed 0
      incr pass
      set joining {}
      foreach inst [$block getInsts] {
        if {[info exists member([$inst getName])] || [[$inst getMaster] getType] ne "CORE" || [$inst isFixed]} {
          continue
        }
        set loads {}
        set outside 0
        foreach output [$inst getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
          }
          set net [$output getNet]
          if {[llength [$net getBTerms]] > 0} {
            incr outside
          }
          foreach load [$net getITerms] {
            if {[$load isOutputSignal]} {
              continue
            }
            lappend loads [$load getInst]
            if {![info exists member([[$load getInst] getName])]} {
              incr outside
            }
          }
        }
        if {[llength $loads] == 0 || $outside > 0} {
          continue
        }
        set box [$inst getBBox]
        if {$move && $pass == 1 && ![box_within $box $boundaries]} {
          set x 0.0
          set y 0.0
          foreach load $loads {
            set load_box [$load getBBox]
            set x [expr {$x + ([$load_box xMin] + [$load_box xMax]) / 2.0}]
            set y [expr {$y + ([$load_box yMin] + [$load_box yMax]) / 2.0}]
          }
          set x [expr {round($x / [llength $loads] - [$box getDX] / 2.0)}]
          set y [expr {round($y / [llength $loads] - [$box getDY] / 2.0)}]
          $inst setLocation $x $y
          set box [$inst getBBox]
          if {[box_within $box $boundaries]} {
            incr moved
          }
        }
        if {[box_within $box $boundaries]} {
          lappend joining $inst
        }
      }
      foreach inst $joining {
        $region addInst $inst
        set member([$inst getName]) 1
        incr added
        set changed 1
      }
    }
    puts "fence [$region getName]: $added cells that drive only its members joined it, $moved of them moved into it"
  }
}

proc box_within {box boundaries} {
  foreach boundary $boundaries {
    if {[$box xMin] >= [$boundary xMin] && [$box xMax] <= [$boundary xMax] && \
      [$box yMin] >= [$boundary yMin] && [$box yMax] <= [$boundary yMax]} {
      return 1
    }
  }
  return 0
}

proc read_views {} {
  read_lef -tech $::tech_lef
  foreach lef $::cell_lefs {
    read_lef -library $lef
  }
  foreach macro $::sram_macros {
    read_lef -library [macro_lef $macro]
  }
}

# a macro's view from the flow platform where it has one, else from the kit
proc macro_lef {macro} {
  set platform_view $::platform/lef/$macro.lef
  if {[file exists $platform_view]} {
    return $platform_view
  }
  return $::kit/sg13g2_sram/lef/$macro.lef
}

proc read_libraries {role} {
  read_views
  foreach lib $::corner_libs($role) {
    read_liberty $lib
  }
}

# a stage starts from the last one's database, with constraints and wire values where it times paths
proc open_stage {database timed} {
  read_libraries slow
  read_db $::env(OUT)/$database
  if {$timed} {
    foreach sdc $::env(FLOW_SDC) {
      read_sdc $sdc
    }
    source $::platform/setRC.tcl
    set_routing_layers -signal $::signal_layers
  }
}

# the names that check_setup lists under one of its warnings
proc endpoints_listed {report heading} {
  set names {}
  set inside 0
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[string match "Warning: There are * $heading." $line]} {
      set inside 1
    } elseif {$inside && [string match "  *" $line]} {
      lappend names [string trim $line]
    } else {
      set inside 0
    }
  }
  close $file
  return $names
}

# an endpoint that check_setup lists may still be bounded by a maximum delay, as asynchronous inputs are
proc bounded {endpoint} {
  set report $::env(OUT)/bounded.rpt
  if {[string match */* $endpoint]} {
    set target [get_pins $endpoint]
  } else {
    set target [get_ports $endpoint]
  }
  report_checks -to $target -format end > $report
  set file [open $report]
  set text [read $file]
  close $file
  return [regexp {max_delay/setup} $text]
}

# tool-specific settings replace the empty hooks above
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}

# a cell in the core's top row, centred under a pad's core pin and on the row's sites
proc place_under_pad {inst pin} {
  set master [$inst getMaster]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2}]
  set top {}
  foreach row [[ord::get_db_block] getRows] {
    set row_box [$row getBBox]
    if {$x >= [$row_box xMin] && $x + [$master getWidth] <= [$row_box xMax] &&
        ($top eq "" || [$row_box yMin] > [[$top getBBox] yMin])} {
      set top $row
    }
  }
  set row_box [$top getBBox]
  set site [[$top getSite] getWidth]
  set x [expr {[$row_box xMin] + (($x - [$row_box xMin]) / $site) * $site}]
  $inst setOrient [$top getOrient]
  $inst setLocation $x [$row_box yMin]
  $inst setPlacementStatus PLACED
}

# legalises the given cells with every other cell locked where it stands
proc legalize_alone {insts} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $insts $inst] < 0} {
      lappend held $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach {inst status} $held {
    $inst setPlacementStatus $status
  }
}
