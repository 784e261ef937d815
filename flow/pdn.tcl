source flow/settings.tcl
source flow/procs.tcl
set out $::env(OUT)

open_stage 2_scan.odb 0

# supply nets of cells, pads and macros
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core ring on the top two layers, fed by the supply pads. Its pairs of 10 um lines run the core's length, so the
# pair on TopMetal2 keeps 5 um apart, the kit's recommended space beside a line wider than 5 um over a run of more
# than 50 um (TM2.bR); TopMetal1 has no such rule, and its pair keeps 4 um.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths {10.0} -spacings {4.0 5.0} -core_offsets {8.0} \
  -connect_to_pads

# rails and the top-metal mesh
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch $grid_pitch -offset $grid_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch $grid_pitch -offset $grid_offset -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# upright macros: Metal5 straps across their vertical Metal4 stripes
define_pdn_grid -name macro_upright -macro -cells {RM_IHPSG13_.*} -orient {R0 MX MY R180} -halo {2.0}
add_pdn_stripe -grid macro_upright -layer Metal5 -width 2.2 -pitch 20.0 -offset 6.0
add_pdn_connect -grid macro_upright -layers {Metal4 Metal5}
add_pdn_connect -grid macro_upright -layers {Metal5 TopMetal1}

# rotated macros: their Metal4 stripes run east-west, so TopMetal1 straps cross them with stacked vias
define_pdn_grid -name macro_rotated -macro -cells {RM_IHPSG13_.*} -orient {R90 R270 MXR90 MYR90} -halo {2.0}
add_pdn_stripe -grid macro_rotated -layer TopMetal1 -width 4.0 -pitch 20.16 -offset 6.0
add_pdn_connect -grid macro_rotated -layers {Metal4 TopMetal1}
add_pdn_connect -grid macro_rotated -layers {TopMetal1 TopMetal2}

pdngen

# straps from each core supply pad to its ring
# the ring's own pad connections reach only east and west pads, and never a supply pad's own pins, so each
# supply pad gets straps here. They are at most 20 um wide, since top metal wider than 30 um needs slits, and
# keep from other shapes 4 um on TopMetal1 and 5 um on TopMetal2, where a strap wider than 5 um beside another
# shape over more than 50 um needs 5 um (TM2.bR).
set pad_supplies {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS}
set pad_strap_layers {TopMetal2 TopMetal1}
set pad_strap_spacing {TopMetal2 5.0 TopMetal1 4.0}
set pad_strap_max_width 20.0
set pad_strap_margin 5.0
set pad_strap_min_width 5.0
# pad pins this close to the pad's core side form its bus
set pad_bus_depth 45.0

# a box of the master turned by the orientation about the origin
proc turned_box {orient box} {
  lassign $box x1 y1 x2 y2
  switch $orient {
    R0 { return [list $x1 $y1 $x2 $y2] }
    R90 { return [list [expr {-$y2}] $x1 [expr {-$y1}] $x2] }
    R180 { return [list [expr {-$x2}] [expr {-$y2}] [expr {-$x1}] [expr {-$y1}]] }
    R270 { return [list $y1 [expr {-$x2}] $y2 [expr {-$x1}]] }
    MY { return [list [expr {-$x2}] $y1 [expr {-$x1}] $y2] }
    MX { return [list $x1 [expr {-$y2}] $x2 [expr {-$y1}]] }
    MXR90 { return [list $y1 $x1 $y2 $x2] }
    MYR90 { return [list [expr {-$y2}] [expr {-$x2}] [expr {-$y1}] [expr {-$x1}]] }
  }
  error "orientation $orient not known"
}

# a box of the master where the instance places it
proc master_box_on_die {inst box} {
  set master [$inst getMaster]
  set orient [$inst getOrient]
  set outline [turned_box $orient [list 0 0 [$master getWidth] [$master getHeight]]]
  set placed [$inst getBBox]
  set dx [expr {[$placed xMin] - [lindex $outline 0]}]
  set dy [expr {[$placed yMin] - [lindex $outline 1]}]
  lassign [turned_box $orient $box] x1 y1 x2 y2
  return [list [expr {$x1 + $dx}] [expr {$y1 + $dy}] [expr {$x2 + $dx}] [expr {$y2 + $dy}]]
}

proc boxes_overlap {first second} {
  lassign $first a1 b1 a2 b2
  lassign $second c1 d1 c2 d2
  return [expr {$a1 < $c2 && $c1 < $a2 && $b1 < $d2 && $d1 < $b2}]
}

# a via array of TopVia2 cuts that fills the overlap of two shapes, on the 10 nm grid
proc top_via {block box} {
  lassign $box x1 y1 x2 y2
  set x1 [expr {(($x1 + 9) / 10) * 10}]
  set y1 [expr {(($y1 + 9) / 10) * 10}]
  set x2 [expr {($x2 / 10) * 10}]
  set y2 [expr {($y2 / 10) * 10}]
  set width [expr {$x2 - $x1}]
  set height [expr {$y2 - $y1}]
  set cut 900
  set pitch 1960
  set columns [expr {($width - 2 * 550 - $cut) / $pitch + 1}]
  set rows [expr {($height - 2 * 550 - $cut) / $pitch + 1}]
  if {$columns < 1 || $rows < 1} {
    return 0
  }
  set name pad_via_${width}_${height}
  set via [$block findVia $name]
  if {$via eq "NULL"} {
    set tech [[ord::get_db] getTech]
    set enclosure_x [expr {($width - ($columns * $pitch - ($pitch - $cut))) / 2}]
    set enclosure_y [expr {($height - ($rows * $pitch - ($pitch - $cut))) / 2}]
    set params [odb::dbViaParams]
    $params setBottomLayer [$tech findLayer TopMetal1]
    $params setCutLayer [$tech findLayer TopVia2]
    $params setTopLayer [$tech findLayer TopMetal2]
    $params setXCutSize $cut
    $params setYCutSize $cut
    $params setXCutSpacing [expr {$pitch - $cut}]
    $params setYCutSpacing [expr {$pitch - $cut}]
    $params setNumCutRows $rows
    $params setNumCutCols $columns
    $params setXBottomEnclosure $enclosure_x
    $params setYBottomEnclosure $enclosure_y
    $params setXTopEnclosure $enclosure_x
    $params setYTopEnclosure $enclosure_y
    set via [odb::dbVia_create $block $name]
    $via setViaParams $params
    $via setViaGenerateRule [$tech findViaGenerateRule viagen67]
  }
  return [list $via [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
}

# the intervals of [low, high] that the blocked intervals leave free
proc free_intervals {low high blocked} {
  set free [list [list $low $high]]
  foreach span $blocked {
    lassign $span cut_low cut_high
    set left {}
    foreach piece $free {
      lassign $piece a b
      if {$cut_high <= $a || $cut_low >= $b} {
        lappend left $piece
        continue
      }
      if {$cut_low > $a} {
        lappend left [list $a $cut_low]
      }
      if {$cut_high < $b} {
        lappend left [list $cut_high $b]
      }
    }
    set free $left
  }
  return $free
}

proc connect_supply_pads {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  set margin [microns_to_dbu $::pad_strap_margin]
  set min_width [microns_to_dbu $::pad_strap_min_width]
  set max_width [microns_to_dbu $::pad_strap_max_width]
  set bus_depth [microns_to_dbu $::pad_bus_depth]
  set via_clearance [microns_to_dbu 1.5]

  # supply shapes on the top layers outside the core, with their nets and shape types, and the vias between them
  set shapes {}
  set top_vias {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach wire [$net getSWires] {
      foreach shape [$wire getWires] {
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {[lindex $box 0] >= [lindex $core_box 0] && [lindex $box 1] >= [lindex $core_box 1] &&
            [lindex $box 2] <= [lindex $core_box 2] && [lindex $box 3] <= [lindex $core_box 3]} {
          continue
        }
        if {[$shape isVia]} {
          set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
          foreach layer $layers {
            if {$layer in $::pad_strap_layers} {
              lappend shapes [list [$net getName] $layer VIA $box]
            }
          }
          if {$layers eq $::pad_strap_layers || [lreverse $layers] eq $::pad_strap_layers} {
            lappend top_vias $box
          }
        } else {
          set layer [[$shape getTechLayer] getName]
          if {$layer in $::pad_strap_layers} {
            lappend shapes [list [$net getName] $layer [$shape getWireShapeType] $box]
          }
        }
      }
    }
  }

  set straps 0
  set vias 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $::pad_supplies [$master getName]]} {
      continue
    }
    set net_name [dict get $::pad_supplies [$master getName]]
    set net [$block findNet $net_name]
    set outline [$inst getBBox]
    set pad [list [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]]

    # the edge, as the axis across it (0 for x) and the sign of the way to the core
    if {[lindex $pad 3] <= [lindex $core_box 1]} {
      set axis 1 ; set inward 1 ; set edge south
    } elseif {[lindex $pad 1] >= [lindex $core_box 3]} {
      set axis 1 ; set inward -1 ; set edge north
    } elseif {[lindex $pad 2] <= [lindex $core_box 0]} {
      set axis 0 ; set inward 1 ; set edge west
    } else {
      set axis 0 ; set inward -1 ; set edge east
    }
    set along [expr {1 - $axis}]
    set pad_face [expr {$inward > 0 ? [lindex $pad [expr {$axis + 2}]] : [lindex $pad $axis]}]

    # depth of a box below the pad's core-side face, as {inner outer}
    set depth_of [list apply {{face inward axis box} {
      if {$inward > 0} {
        return [list [expr {$face - [lindex $box [expr {$axis + 2}]]}] [expr {$face - [lindex $box $axis]}]]
      }
      return [list [expr {[lindex $box $axis] - $face}] [expr {[lindex $box [expr {$axis + 2}]] - $face}]]
    }} $pad_face $inward $axis]

    # the net's ring along this edge, and the rings of other nets on the way to it
    set ring ""
    set between {}
    foreach entry $shapes {
      lassign $entry owner layer type box
      if {$type ne "RING"} {
        continue
      }
      if {[lindex $box [expr {$along + 2}]] - [lindex $box $along] < [lindex $box [expr {$axis + 2}]] - [lindex $box $axis]} {
        continue
      }
      if {[lindex $box [expr {$along + 2}]] <= [lindex $pad $along] || [lindex $box $along] >= [lindex $pad [expr {$along + 2}]]} {
        continue
      }
      set depth [{*}$depth_of $box]
      if {[lindex $depth 1] > 0 || [lindex $depth 0] < -[microns_to_dbu [expr {2 * $::core_margin}]]} {
        continue
      }
      lappend between [list $owner $layer $depth $box]
    }
    foreach entry $between {
      lassign $entry owner layer depth box
      if {$owner eq $net_name && ($ring eq "" || [lindex $depth 1] > [lindex [lindex $ring 2] 1])} {
        set ring $entry
      }
    }
    if {$ring eq ""} {
      error "pad [$inst getName]: no $net_name ring along the $edge edge"
    }
    lassign $ring owner ring_layer ring_depth ring_box
    set crossed {}
    foreach entry $between {
      lassign $entry owner layer depth box
      if {$owner ne $net_name && [lindex $depth 1] > [lindex $ring_depth 0]} {
        lappend crossed $layer
      }
    }

    # the pad's own bus pins next to the core, and the pins and obstructions of the rest on the top layers
    set own {}
    set foreign {}
    foreach mterm [$master getMTerms] {
      set ours [expr {[$inst findITerm [$mterm getName]] ne "NULL" && [[$inst findITerm [$mterm getName]] getNet] eq $net}]
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [[$box getTechLayer] getName]
          if {$layer ni $::pad_strap_layers} {
            continue
          }
          set placed [master_box_on_die $inst [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
          set depth [{*}$depth_of $placed]
          if {$ours && [lindex $depth 1] <= $bus_depth} {
            lappend own [list $layer $depth $placed]
          } elseif {!$ours} {
            lappend foreign [list $layer $depth $placed pin]
          }
        }
      }
    }
    foreach box [$master getObstructions] {
      set layer [[$box getTechLayer] getName]
      if {$layer in $::pad_strap_layers} {
        set placed [master_box_on_die $inst [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        lappend foreign [list $layer [{*}$depth_of $placed] $placed obstruction]
      }
    }

    # the first layer on which a strap reaches the ring from a bus pin, where another net's pins block the
    # strap's whole path over the pad and an obstruction only the part between the pad's face and the pin
    set chosen ""
    foreach layer $::pad_strap_layers {
      if {$layer in $crossed} {
        continue
      }
      set landings [concat [lsearch -all -inline -index 0 $own $layer] [lsearch -all -inline -not -index 0 $own $layer]]
      foreach landing $landings {
        lassign $landing pin_layer pin_depth pin_box
        set by_via [expr {$pin_layer ne $layer}]
        set blocked 0
        foreach entry $foreign {
          lassign $entry other_layer other_depth other_box kind
          set reach [expr {$kind eq "obstruction" && !$by_via ? [lindex $pin_depth 0] : [lindex $pin_depth 1]}]
          if {$other_layer eq $layer && [lindex $other_depth 0] < $reach && [lindex $other_depth 1] > 0} {
            set blocked 1
            break
          }
        }
        if {!$blocked} {
          set chosen [list $layer $landing $by_via]
          break
        }
      }
      if {$chosen ne ""} {
        break
      }
    }
    if {$chosen eq ""} {
      error "pad [$inst getName]: no top layer reaches the $net_name ring"
    }
    lassign $chosen layer landing by_via
    lassign $landing pin_layer pin_depth pin_box
    set spacing [microns_to_dbu [dict get $::pad_strap_spacing $layer]]

    # the strap spans the pin's outer edge to the ring's inner edge, across the pin's width less the margin
    set outer [expr {$pad_face - $inward * [lindex $pin_depth 1]}]
    set inner [expr {$inward > 0 ? [lindex $ring_box [expr {$axis + 2}]] : [lindex $ring_box $axis]}]
    set depth_low [expr {min($outer, $inner)}]
    set depth_high [expr {max($outer, $inner)}]
    set low [expr {max([lindex $pin_box $along], [lindex $ring_box $along], [lindex $pad $along] + $margin)}]
    set high [expr {min([lindex $pin_box [expr {$along + 2}]], [lindex $ring_box [expr {$along + 2}]], [lindex $pad [expr {$along + 2}]] - $margin)}]
    set corridor [lrepeat 4 0]
    lset corridor $axis [expr {$depth_low - $spacing}]
    lset corridor [expr {$axis + 2}] [expr {$depth_high + $spacing}]
    lset corridor $along [expr {$low - $spacing}]
    lset corridor [expr {$along + 2}] [expr {$high + $spacing}]
    # every shape in the way but the net's ring is kept at the spacing, the net's own straps and vias too,
    # since the spacing rules see no nets and a strap beside another would pass the slit limit.
    set blocked {}
    foreach entry $shapes {
      lassign $entry owner other_layer type box
      if {$other_layer eq $layer && [boxes_overlap $corridor $box] && !($owner eq $net_name && $type eq "RING")} {
        lappend blocked [list [expr {[lindex $box $along] - $spacing}] [expr {[lindex $box [expr {$along + 2}]] + $spacing}]]
      }
    }
    set pieces {}
    foreach span [free_intervals $low $high $blocked] {
      lassign $span span_low span_high
      set count [expr {int(ceil(double($span_high - $span_low + $spacing) / ($max_width + $spacing)))}]
      set width [expr {(($span_high - $span_low - ($count - 1) * $spacing) / $count / 10) * 10}]
      for {set index 0} {$index < $count} {incr index} {
        set start [expr {$span_low + $index * ($width + $spacing)}]
        lappend pieces [list $start [expr {$start + $width}]]
      }
    }

    set wire [odb::dbSWire_create $net ROUTED]
    set made 0
    foreach piece $pieces {
      lassign $piece piece_low piece_high
      if {$piece_high - $piece_low < $min_width} {
        continue
      }
      set strap [lrepeat 4 0]
      lset strap $axis $depth_low
      lset strap [expr {$axis + 2}] $depth_high
      lset strap $along $piece_low
      lset strap [expr {$along + 2}] $piece_high
      odb::dbSBox_create $wire [[[ord::get_db] getTech] findLayer $layer] {*}$strap STRIPE
      incr made

      # vias where the strap meets the pin or the ring on the other top layer
      set meets {}
      if {$by_via} {
        lappend meets $pin_box
      }
      if {$ring_layer ne $layer} {
        lappend meets $ring_box
      }
      foreach box $meets {
        set overlap [list [expr {max([lindex $strap 0], [lindex $box 0])}] [expr {max([lindex $strap 1], [lindex $box 1])}] \
          [expr {min([lindex $strap 2], [lindex $box 2])}] [expr {min([lindex $strap 3], [lindex $box 3])}]]
        # the grid's own vias there keep their cuts, so the new arrays leave room around them
        set taken {}
        foreach other $top_vias {
          if {[boxes_overlap $overlap $other]} {
            lappend taken [list [expr {[lindex $other $along] - $via_clearance}] [expr {[lindex $other [expr {$along + 2}]] + $via_clearance}]]
          }
        }
        foreach span [free_intervals [lindex $overlap $along] [lindex $overlap [expr {$along + 2}]] $taken] {
          set part $overlap
          lset part $along [lindex $span 0]
          lset part [expr {$along + 2}] [lindex $span 1]
          set placement [top_via $block $part]
          if {$placement ne 0} {
            odb::dbSBox_create $wire {*}$placement STRIPE
            incr vias
          }
        }
      }
    }
    if {$made == 0} {
      # where the grid's own pad connections leave no room at the spacing, a pad that one of them already joins
      # to its ring keeps that connection alone
      odb::dbSWire_destroy $wire
      set joined 0
      foreach entry $shapes {
        lassign $entry owner other_layer type box
        if {$owner eq $net_name && $type eq "STRIPE" && [boxes_overlap $box $pad] && [boxes_overlap $box $ring_box]} {
          set joined 1
        }
      }
      if {!$joined} {
        error "pad [$inst getName]: no room for a strap to the $net_name ring"
      }
      puts "pad strap: [$inst getName] $edge, none, joined to the $net_name ring on $ring_layer by the grid's own connection"
      continue
    }
    incr straps $made
    puts "pad strap: [$inst getName] $edge, $made on $layer to the $net_name ring on $ring_layer"
  }
  puts "pad straps: $straps straps, $vias via arrays"
}

connect_supply_pads
write_db $out/3_pdn.odb
