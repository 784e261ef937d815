source flow/settings.tcl
source flow/procs.tcl
set out $::env(OUT)

open_stage 4_gplace.odb 0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the shift group of a flop: follow its clock back through buffers, inverters and gates to a clock mux,
# whose shift input comes from one of the divider's four outputs
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the divider output behind a mux's shift input, through any buffers that placement added
proc shift_phase {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    if {[regexp {u_shift_clk([0-3])$} [$cell getName] -> group]} {
      return $group
    }
    if {![string match sg13g2_buf* [[$cell getMaster] getName]]} {
      return ""
    }
    set net [[$cell findITerm A] getNet]
  }
  return ""
}

proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inversions 0
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      error "[$inst getName]: clock net [$net getName] has no driver"
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_mux2* $master]} {
      set group [shift_phase [[$cell findITerm A1] getNet]]
      if {$group ne ""} {
        return [list $group [expr {$inversions % 2}]]
      }
      set net [[$cell findITerm A0] getNet]
    } elseif {[string match sg13g2_inv* $master]} {
      incr inversions
      set net [[$cell findITerm A] getNet]
    } elseif {[string match sg13g2_buf* $master]} {
      set net [[$cell findITerm A] getNet]
    } elseif {[string match sg13g2_slgcp* $master] || [string match sg13g2_lgcp* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } else {
      error "[$inst getName]: clock passes $master [$cell getName]"
    }
  }
  error "[$inst getName]: clock path too deep"
}

# scan flops by group, falling-edge flops apart so they can head a chain
foreach group {0 1 2 3} {
  set falling($group) {}
  set rising($group) {}
}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [clock_source $inst] group inverted
  lassign [$inst getLocation] x y
  set entry [list $inst $x $y]
  if {$inverted} {
    lappend falling($group) $entry
  } else {
    lappend rising($group) $entry
  }
}

proc pad_net {name pin} {
  set pad [[ord::get_db_block] findInst $name]
  if {$pad eq "NULL"} {
    error "no pad $name"
  }
  return [$pad findITerm $pin]
}

proc is_synchroniser {inst} {
  return [string match *stage2* [$inst getName]]
}

# a flop that may end a chain under the quiet pattern: a rising-edge flop and no synchroniser stage
proc is_quiet {inst} {
  if {[is_synchroniser $inst] || [info exists ::falling_edge([$inst getName])]} {
    return 0
  }
  foreach pattern $::scan_quiet_pattern {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

set report {}
foreach group {0 1 2 3} {
  set order {}
  foreach entry [lsort -integer -index 1 $falling($group)] {
    lappend order [lindex $entry 0]
    set falling_edge([[lindex $entry 0] getName]) 1
  }
  set order [concat $order [serpentine $rising($group)]]
  set count [llength $order]
  set half [expr {($count + 1) / 2}]
  set chains [list [lrange $order 0 [expr {$half - 1}]] [lrange $order $half end]]

  # a chain must not end on a synchroniser stage
  foreach index {0 1} {
    set chain [lindex $chains $index]
    set last [expr {[llength $chain] - 1}]
    set swap $last
    while {$swap > 0 && [is_synchroniser [lindex $chain $swap]]} {
      incr swap -1
    }
    if {$swap != $last} {
      set tail [lindex $chain $last]
      lset chain $last [lindex $chain $swap]
      lset chain $swap $tail
    }
    lset chains $index $chain
  }

  # A chain ends on a flop that holds still in functional operation, where a part names such flops, since the
  # scan-out pad follows the last flop into its board load. The nearest one to the chain's end in the group's
  # order is taken, from the other chain of the group where the chain has none.
  if {$scan_quiet_pattern ne ""} {
    foreach index {0 1} {
      set other [expr {1 - $index}]
      set last [expr {[llength [lindex $chains $index]] - 1}]
      set other_last [expr {[llength [lindex $chains $other]] - 1}]
      set places {}
      for {set place $last} {$place >= 0} {incr place -1} {
        lappend places [list $index $place]
      }
      if {$index == 0} {
        for {set place 0} {$place < $other_last} {incr place} {
          lappend places [list $other $place]
        }
      } else {
        for {set place [expr {$other_last - 1}]} {$place >= 0} {incr place -1} {
          lappend places [list $other $place]
        }
      }
      set found {}
      foreach place $places {
        if {[is_quiet [lindex $chains {*}$place]]} {
          set found $place
          break
        }
      }
      set number [expr {2 * $group + $index}]
      if {$found eq ""} {
        error "chain $number: no flop of shift group $group matches the quiet pattern {$scan_quiet_pattern}"
      }
      set tail [lindex $chains $index $last]
      lset chains $index $last [lindex $chains {*}$found]
      lset chains {*}$found $tail
      lassign $found from place
      lappend report "chain $number ends on [[lindex $chains $index $last] getName],\
        taken from place [expr {$place + 1}] of chain [expr {2 * $group + $from}]"
    }
  }

  foreach chain $chains index {0 1} {
    set number [expr {2 * $group + $index}]
    set previous [[pad_net u_pad_north_scan_in_$number p2c] getNet]
    foreach inst $chain {
      set data [$inst findITerm SCD]
      $data disconnect
      $data connect $previous
      set previous [[$inst findITerm Q] getNet]
    }

    # the scan output pad leaves its tie cell for the chain's last flop
    set output [pad_net u_pad_south_scan_out_$number c2p]
    set tied [$output getNet]
    $output disconnect
    $output connect $previous
    if {$tied ne "NULL" && [$tied getName] ne [$previous getName]} {
      foreach iterm [$tied getITerms] {
        set cell [$iterm getInst]
        if {[string match sg13g2_tie* [[$cell getMaster] getName]] && [llength [$tied getITerms]] == 1} {
          odb::dbInst_destroy $cell
        }
      }
      if {[llength [$tied getITerms]] == 0} {
        odb::dbNet_destroy $tied
      }
    }
    lappend report "chain $number: shift_clk$group, [llength $chain] flops, [llength $falling($group)] falling-edge flops in the group"
  }
}
puts [join $report \n]

write_db $out/5_stitch.odb
