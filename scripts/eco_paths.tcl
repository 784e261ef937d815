# worst setup and hold slack of one mode at one corner, overall and through the cells and nets that an ECO
# edits, on a finished layout with sign-off's extraction
# environment: OUT (layout folder), MODE, ROLE, MODE_SDC, SPEF, POINTS (pins to pass through)
source scripts/finished_layout.tcl

proc slack_text {paths} {
  if {[llength $paths] == 0} {
    return "untimed"
  }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}

set prefix "slack $::env(MODE) $::env(ROLE)"
puts "$prefix all setup [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]]"
puts "$prefix all hold [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]]"
foreach point $::env(POINTS) {
  set pin [get_pins -quiet $point]
  if {[llength $pin] != 1} {
    error "eco_paths: no pin $point"
  }
  foreach {side label} {max setup min hold} {
    set paths [find_timing_paths -path_delay $side -through $pin -group_path_count 1]
    puts "$prefix $point $label [slack_text $paths]"
  }
}
