source flow/settings.tcl
source flow/procs.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set def $::env(DEF)
set skew_limit 0.6
set stagger 10.0
set offset_limit 1.0
set divider_patterns {*u_out_clock_divider.* *u_scan_clock_divider.*}
set mode_constraints(func) {clocks_functional mode_func board ports_functional scan_idle crossings derates}
set mode_constraints(shift) {clocks_scan mode_shift board ports_scan derates}

set failures 0
proc verdict {name ok detail} {
  if {$ok} {
    puts "check $name: pass ($detail)"
  } else {
    puts "check $name: FAIL ($detail)"
    incr ::failures
  }
}

# the layout's extraction with sign-off's rules, which the make target builds beside it
proc load_parasitics {corner def tag} {
  if {![info exists ::env(SPEF)] || ![file exists $::env(SPEF)]} {
    error "no parasitics for $def at the $corner corner: SPEF names no file"
  }
  read_spef $::env(SPEF)
  return "$::env(SPEF) as given"
}

# drivers left without parasitics, other than the ports, the pads' wires to them and open outputs, such as
# those of spare cells
proc unannotated_drivers {} {
  sta::with_output_to_variable report { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $report -> count] ||
      ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
    error "parasitic annotation report not understood"
  }
  set missing $partial
  foreach line [split $report \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    if {[llength [get_ports -quiet $name]] || [regexp {/(pad|padres)$} $name]} {
      continue
    }
    if {[llength [get_pins -quiet $name]] && [get_nets -quiet -of_objects [get_pins $name]] in {{} NULL}} {
      continue
    }
    incr missing
  }
  return $missing
}

# register clock pins and the macros' clock pins
proc clock_sinks {} {
  set sinks {}
  foreach edge {rise fall} {
    foreach pin [sta::find_register_clk_pins [all_clocks] $edge 1 0] {
      dict set sinks [get_full_name $pin] $pin
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]]] {
      if {[get_property $pin direction] eq "input" && [llength [get_property $pin clocks]]} {
        dict set sinks [get_full_name $pin] $pin
      }
    }
  }
  return $sinks
}

proc is_excluded {pin} {
  set inst [$pin instance]
  if {[string match sg13g2_*gcp* [get_property $inst ref_name]]} {
    return 1
  }
  foreach pattern $::divider_patterns {
    if {[string match $pattern [get_full_name $inst]]} {
      return 1
    }
  }
  return 0
}

# Every sink is timed on the rising edge of its clock at the source, also the falling-edge registers behind
# an inverter, since the input pad's slower fall would otherwise count as skew.
proc latency {pin} {
  set vertex [lindex [$pin vertices] 0]
  foreach transition {rise fall} {
    set path [sta::vertex_worst_arrival_path_rf $vertex $transition max]
    if {$path eq "NULL" || $path eq ""} {
      continue
    }
    if {![regexp { (\S+) ([\^v]) \(clock} [$path tag] -> clock_name edge]} {
      error "clock tag of [get_full_name $pin] not understood: [$path tag]"
    }
    if {$edge eq "^"} {
      set rise_time [lindex [[sta::find_clock $clock_name] waveform] 0]
      return [list $clock_name [expr {([$path arrival] - $rise_time) * 1e9}]]
    }
  }
  return {}
}

# the core clock mux of a register, found by walking its clock net back through buffers and gates
proc core_group {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  for {set depth 0} {$depth < 64 && $iterm ne "NULL"} {incr depth} {
    set driver NULL
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL"} {
      return {}
    }
    if {[regexp {g_group_clock\\?\[(\d)\\?\]\.u_clock_mux} [$driver getName] -> group]} {
      return $group
    }
    set inputs {}
    foreach other [$driver getITerms] {
      if {[$other isInputSignal]} {
        lappend inputs $other
      }
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_*gcp* $master]} {
      set iterm [$driver findITerm CLK]
    } elseif {[llength $inputs] == 1} {
      set iterm [lindex $inputs 0]
    } else {
      return {}
    }
  }
  return {}
}

proc spread {values} {
  set sorted [lsort -real $values]
  return [list [lindex $sorted 0] [lindex $sorted end]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

if {[catch {
  if {![file exists $def]} {
    error "no layout $def"
  }
  read_libraries $corner
  read_def $def
  foreach name $mode_constraints($mode) {
    read_sdc constraints/$name.sdc
  }
  set_propagated_clock [all_clocks]
  set source [load_parasitics $corner $def clocks_${mode}_$corner]
  puts "parasitics: $source"
  set missing [unannotated_drivers]
  verdict parasitics_${mode}_$corner [expr {$missing == 0}] "$missing nets without parasitics"
  sta::update_generated_clks

  # latency of every sink by clock
  set latencies {}
  set sinks_of {}
  dict for {name pin} [clock_sinks] {
    if {[is_excluded $pin]} {
      continue
    }
    set found [latency $pin]
    if {$found eq ""} {
      continue
    }
    lassign $found clock_name value
    dict lappend latencies $clock_name $value
    dict lappend sinks_of $clock_name $pin
  }

  if {$mode eq "func"} {
    set domains {core_clk sample_clk ring_clk}
  } else {
    set domains {shift_clk0 shift_clk1 shift_clk2 shift_clk3}
  }
  foreach domain $domains {
    if {![dict exists $latencies $domain]} {
      verdict skew_${domain}_$corner 0 "no register reached by $domain"
      continue
    }
    set values [dict get $latencies $domain]
    lassign [spread $values] low high
    set skew [expr {$high - $low}]
    verdict skew_${domain}_$corner [expr {$skew <= $skew_limit}] [format \
      "%.3f ns over %d sinks, latency %.3f to %.3f ns, mean %.3f ns, limit %.1f ns" \
      $skew [llength $values] $low $high [mean $values] $skew_limit]
  }

  # balance of the four core group trees
  if {$mode eq "func" && [dict exists $latencies core_clk]} {
    set by_group {}
    set unknown 0
    foreach pin [dict get $sinks_of core_clk] value [dict get $latencies core_clk] {
      set group [core_group $pin]
      if {$group eq ""} {
        incr unknown
      } else {
        dict lappend by_group $group $value
      }
    }
    set means {}
    set detail {}
    foreach group {0 1 2 3} {
      if {![dict exists $by_group $group]} {
        lappend detail "group $group none"
        continue
      }
      set values [dict get $by_group $group]
      lassign [spread $values] low high
      lappend means [mean $values]
      lappend detail [format "group %d mean %.3f ns (%.3f to %.3f, %d sinks)" $group [mean $values] $low \
        $high [llength $values]]
    }
    set ok [expr {[llength $means] == 4 && $unknown == 0}]
    if {[llength $means]} {
      lassign [spread $means] low high
      set ok [expr {$ok && $high - $low <= $skew_limit}]
      lappend detail [format "means within %.3f ns" [expr {$high - $low}]]
    }
    if {$unknown} {
      lappend detail "$unknown sinks behind no group mux"
    }
    verdict core_clk_groups_$corner $ok "[join $detail {, }], limit $skew_limit ns"
  }

  # each shift group's edge against the group before it, group 0 against group 3 of the cycle before
  if {$mode eq "shift"} {
    foreach group {0 1 2 3} {
      set previous [expr {($group + 3) % 4}]
      set this_clock shift_clk$group
      set previous_clock shift_clk$previous
      if {![dict exists $latencies $this_clock] || ![dict exists $latencies $previous_clock]} {
        verdict offset_${this_clock}_$corner 0 "no registers to compare"
        continue
      }
      set offset [expr {[mean [dict get $latencies $this_clock]] - [mean [dict get $latencies $previous_clock]] \
        + $stagger}]
      verdict offset_${this_clock}_$corner [expr {abs($offset - $stagger) <= $offset_limit}] [format \
        "%.3f ns after %s, limit %.1f +/- %.1f ns" $offset $previous_clock $stagger $offset_limit]
    }
  }
} message]} {
  verdict clocks_${mode}_$corner 0 "could not run: [lindex [split $message \n] 0]"
}

exit [expr {$failures > 0}]
