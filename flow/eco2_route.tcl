source flow/settings.tcl
source flow/procs.tcl
set out $::env(OUT)

# Release 1.2's changed nets, routed with every other net held. The placed ECO comes in as DEF; each net with
# wiring that isn't on the list of changed nets becomes, in this session only, a special net whose shapes the
# router treats as fixed, so it can route the changed nets around them but move none of them. The session's DEF
# then gives only the changed nets' wiring, which scripts/eco_splice_def.py takes into the placed DEF.
read_views
read_def $out/eco2_placed.def
set block [ord::get_db_block]
set routed {}
set list [open $out/eco2_nets.txt]
foreach name [split [string trim [read $list]] \n] {
  if {[$block findNet $name] eq "NULL"} {
    puts "eco2 route: FAIL (no net $name)"
    exit 1
  }
  dict set routed $name 1
}
close $list

# A clock net's wires are held wider by a spacing on each side, so that no changed net takes the track next to
# one: routed beside it, new wires added their coupling to the leaf that clocks u_smem1 and took 4 ps off the worst
# setup path, which launches from that macro (3.6 ps without the keep-out, 0.7 ps with it, in the flow's timing
# with sign-off's extraction). Only on Metal3 and up: wider shapes on Metal2 shut in the pins of cells beside
# the clock wires.
set clock_keepout [microns_to_dbu 0.22]
set keepout_layers {Metal3 Metal4 Metal5}
set held_nets {}
set shapes 0
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      # a via's shape is centred on its origin
      set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
    } else {
      set layer [[$shape getTechLayer] getName]
      set margin [expr {[$net getSigType] eq "CLOCK" && [lsearch -exact $keepout_layers $layer] >= 0 ? $clock_keepout : 0}]
      odb::dbSBox_create $swire [$shape getTechLayer] [expr {[$shape xMin] - $margin}] [expr {[$shape yMin] - $margin}] \
        [expr {[$shape xMax] + $margin}] [expr {[$shape yMax] + $margin}] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held_nets $net
}
puts "eco2 route: [llength $held_nets] nets held as $shapes fixed shapes, [dict size $routed] nets to route"

foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers
global_route
detailed_route -output_drc $out/eco2_drc.rpt -verbose 1

# The report lists violations among the held shapes too: scripts/eco_route_violations.py judges it.
foreach name [dict keys $routed] {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    puts "eco2 route: FAIL ($name has no wiring)"
    exit 1
  }
}

# the held nets' shapes stand only in this session: the splice keeps their wiring from the placed DEF
foreach net $held_nets {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
}
write_def $out/eco2_routed.def
puts "eco2 route: [dict size $routed] nets routed"
