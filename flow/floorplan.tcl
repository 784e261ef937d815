source flow/settings.tcl
source flow/procs.tcl
set out $::env(OUT)

read_libraries slow
read_verilog $::env(NETLIST)
link_design $design
foreach sdc $::env(FLOW_SDC) {
  read_sdc $sdc
}
hook_after_read

# the generated clocks sit on these cells' outputs
foreach pattern $clock_cells {
  foreach inst [instances_matching $pattern] {
    $inst setDoNotTouch 1
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the core and die of the RTL freeze; the macro plan has to fit inside the core
set plan_extent 0.0
foreach {wrapper orientation x y} $macro_plan {
  set master [[macro_of_wrapper $wrapper] getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  if {$orientation in {R90 R270}} {
    lassign [list $height $width] width height
  }
  set plan_extent [expr {max($plan_extent, abs($x) + $width, abs($y) + $height)}]
}
if {$core_side < $plan_extent + $macro_halo} {
  error "floorplan: the macro plan needs [format %.1f [expr {$plan_extent + $macro_halo}]] um, more than the fixed core of $core_side um"
}
set edge [expr {$pad_depth + $ring_offset + $core_margin}]
if {$die_side < $core_side + 2 * $edge} {
  error "floorplan: the fixed die of $die_side um does not hold the core, pads and ring"
}
set core_low_x [expr {ceil((($die_side - $core_side) / 2.0) / $site_width) * $site_width}]
set core_low_y [expr {ceil((($die_side - $core_side) / 2.0) / $row_height) * $row_height}]
puts "floorplan: core [format %.2f $core_side] um, die [format %.2f $die_side] um"

initialize_floorplan -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_low_x $core_low_y [expr {$core_low_x + $core_side}] [expr {$core_low_y + $core_side}]] \
  -site CoreSite
set core [$block getCoreArea]
set core_low_x [expr {[$core xMin] / double($dbu)}]
set core_low_y [expr {[$core yMin] / double($dbu)}]
set core_high_x [expr {[$core xMax] / double($dbu)}]
set core_high_y [expr {[$core yMax] / double($dbu)}]
source $platform/make_tracks.tcl

# pad ring, its supply pins joined to the core and pad supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $ring_offset
foreach side {north east south west} {
  set row IO_[string toupper $side]
  place_pads -row $row [pads_of_side $side]
}
place_corners sg13g2_Corner
foreach side {NORTH EAST SOUTH WEST} {
  place_io_fill -row IO_$side sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 \
    sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment

# abutment gives the ring's buses nets of their own; the core and pad supplies take them over
foreach {bus supply} {vdd VDD vss VSS iovdd IOVDD iovss IOVSS} {
  join_ring_nets $bus $supply
}
set pad_cells {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend pad_cells [$inst getName]
  }
}
place_bondpad -bond bondpad_70x70 $pad_cells -offset {5.0 -70.0}
remove_io_rows

# macros at their planned places, pins toward the logic they serve
foreach {wrapper orientation x y} $macro_plan {
  set inst [macro_of_wrapper $wrapper]
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  if {$orientation in {R90 R270}} {
    set width [expr {[$master getHeight] / double($dbu)}]
  }
  set height [expr {[$master getHeight] / double($dbu)}]
  if {$orientation in {R90 R270}} {
    set height [expr {[$master getWidth] / double($dbu)}]
  }
  if {$x < 0} {
    set x [expr {$core_side + $x - $width}]
  }
  if {$y < 0} {
    set y [expr {$core_side + $y - $height}]
  }
  set x [expr {$core_low_x + round($x / $site_width) * $site_width}]
  set y [expr {$core_low_y + round($y / $row_height) * $row_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# north-east keep-out: no rows, cells or wires on Metal1 to Metal5
set keepout [list [expr {$core_high_x - $keepout_side}] [expr {$core_high_y - $keepout_side}] $core_high_x $core_high_y]
remove_rows_in $keepout
blockage_box $keepout
foreach layer $keepout_layers {
  obstruction_box $keepout $layer
}

# west channel beside the sample macros, kept for the sample pads' wires
foreach wrapper {u_smem0 u_smem1} {
  set box [[[macro_of_wrapper $wrapper] getBBox] getBox]
  set low [expr {[$box yMin] / double($dbu)}]
  set high [expr {[$box yMax] / double($dbu)}]
  blockage_box [list $core_low_x $low [expr {$core_low_x + $west_channel}] $high]
}

# partial placement blockages, core boxes that cells may fill only up to a share of their area
foreach {x1 y1 x2 y2 percent} $partial_blockages {
  set blockage [blockage_box [list [expr {$core_low_x + $x1}] [expr {$core_low_y + $y1}] \
    [expr {$core_low_x + $x2}] [expr {$core_low_y + $y2}]]]
  $blockage setMaxDensity $percent
}

# add-compare-select array between the survivor banks, stacked with u_surv0 below or side by side with it west
set lower [[[macro_of_wrapper u_surv0] getBBox] getBox]
set upper [[[macro_of_wrapper u_surv1] getBBox] getBox]
if {[$lower xMax] > [$upper xMin] && [$upper xMax] > [$lower xMin]} {
  set fence [list [expr {[$lower xMin] / double($dbu)}] [expr {[$lower yMax] / double($dbu) + $macro_halo + $fence_clearance}] \
    [expr {[$lower xMax] / double($dbu)}] [expr {[$upper yMin] / double($dbu) - $macro_halo - $fence_clearance}]]
} else {
  set fence [list [expr {[$lower xMax] / double($dbu) + $macro_halo + $fence_clearance}] [expr {[$lower yMin] / double($dbu)}] \
    [expr {[$upper xMin] / double($dbu) - $macro_halo - $fence_clearance}] [expr {[$lower yMax] / double($dbu)}]]
}
set members {}
if {$fence_stage eq "floorplan"} {
  set members [instances_matching $acs_pattern]
}
fence_instances acs_array $fence $members

write_db $out/1_floorplan.odb
write_def $out/1_floorplan.def
