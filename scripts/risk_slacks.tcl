# worst slack of the register groups that the specification's known risks name, on the finished layout with
# sign-off's extraction; environment: OUT (layout folder), MODE_SDC, SPEF, ROLE
source scripts/finished_layout.tcl

proc worst {label side pins} {
  if {[llength $pins] == 0} {
    error "$label: no pins"
  }
  set paths [find_timing_paths -path_delay $side -to $pins -group_path_count 1]
  if {[llength $paths] == 0} {
    error "$label: no timed path"
  }
  puts [format "slack %s: %.3f ns at %s" $label [get_property [lindex $paths 0] slack] \
    [get_full_name [get_property [lindex $paths 0] endpoint]]]
}

switch $::env(MODE) {
  func {
    worst "path-metric registers, setup" max [get_pins -quiet {u_core.u_viterbi.u_acs.metrics*/D}]
    worst "carrier loop registers, setup" max [get_pins -quiet {u_core.u_carrier.u_nco.*/D u_core.u_carrier.u_filter.*/D
      u_core.u_carrier.u_rotator.*/D u_core.u_carrier.u_sequencer.*/D}]
  }
  shift {
    worst "scan inputs of the flops, hold" min [get_pins -quiet -hierarchical */SCD]
  }
}
