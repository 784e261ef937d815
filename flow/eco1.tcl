source flow/settings.tcl
source flow/procs.tcl
set out $::env(OUT)

# Release 1.1 counts an overflow that meets a datapath reset. The overflow event register's input gate
# and2(not hold, overflow) also feeds the unit abort register, whose next state is masked by not hold
# further on, so the gate may take not capture_clear in place of not hold. The edit moves one input pin to
# the inverted capture_clear net beside it: no cell is added, moved or resized.
read_libraries slow
read_db $::env(START)/9_final.odb
set block [ord::get_db_block]

proc eco_fail {message} {
  puts "eco1: FAIL ($message)"
  exit 1
}

proc eco_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    eco_fail "no net $name"
  }
  return $net
}

proc eco_pin {instance pin} {
  set cell [$::block findInst $instance]
  if {$cell eq "NULL"} {
    eco_fail "no cell $instance"
  }
  set iterm [$cell findITerm $pin]
  if {$iterm eq "NULL"} {
    eco_fail "no pin $instance/$pin"
  }
  return $iterm
}

proc eco_expect {iterm master net} {
  set cell [$iterm getInst]
  set found [[$iterm getNet] getName]
  if {[[$cell getMaster] getName] ne $master || $found ne $net} {
    eco_fail "[$cell getName]/[[$iterm getMTerm] getName] is [[$cell getMaster] getName] on $found, not $master on $net"
  }
}

# the start's structure, checked before the edit
set event_input [eco_pin {u_core.u_scheduler.overflow_event$_DFF_PN0_} D]
set event_net [[$event_input getNet] getName]
set gate_output [eco_pin _51030_ X]
eco_expect $gate_output sg13g2_and2_1 $event_net
eco_expect [eco_pin _51030_ B] sg13g2_and2_1 u_core.u_capture.overflow
set moved_pin [eco_pin _51030_ A]
eco_expect $moved_pin sg13g2_and2_1 net2519
eco_expect [eco_pin _51031_ B1] sg13g2_a21oi_1 $event_net
eco_expect [eco_pin _51032_ A2] sg13g2_o21ai_1 [[[eco_pin _51031_ Y] getNet] getName]
eco_expect [eco_pin _51032_ A1] sg13g2_o21ai_1 [[[eco_pin _30572_ Y] getNet] getName]
eco_expect [eco_pin _30572_ A] sg13g2_inv_1 net2519
eco_expect [eco_pin _51032_ B1] sg13g2_o21ai_1 net10481
eco_expect [eco_pin rebuffer10481 A] sg13g2_inv_1 net10771
eco_expect [eco_pin rebuffer10771 A] sg13g2_buf_1 net9242
eco_expect [eco_pin load_slew9242 A] sg13g2_buf_8 u_core.capture_clear
if {[llength [[eco_net $event_net] getITerms]] != 3} {
  eco_fail "$event_net has other loads than the two registers' gates"
}
set cells_before [llength [$block getInsts]]

# the edit: one pin from the hold net to the inverted capture_clear net
set old_net [eco_net net2519]
set new_net [eco_net net10481]
global_route -start_incremental
$moved_pin disconnect
$moved_pin connect $new_net
odb::dbWire_destroy [$old_net getWire]
odb::dbWire_destroy [$new_net getWire]
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers
global_route -end_incremental
detailed_route -output_drc $out/eco1_drc.rpt -verbose 1

if {[llength [$block getInsts]] != $cells_before} {
  eco_fail "the cell count changed"
}
check_placement
check_antennas -report_file $out/9_final_antenna.rpt
puts "eco1: moved [[$moved_pin getInst] getName] pin A from net2519 to net10481"

write_db $out/9_final.odb
write_def $out/final.def
write_verilog $out/final.v
