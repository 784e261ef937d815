source flow/settings.tcl
source flow/procs.tcl

read_views
read_db $::env(PNR)/9_final.odb

# Cells without a signal pin stay out, as sign-off leaves them out, except that the netlist with supply pins
# keeps the supply pads, whose pins are all supplies.
set physical {}
set supply_pads {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals > 0} {
      continue
    }
    if {[$master getType] eq "PAD_POWER"} {
      lappend supply_pads [$master getName]
    } else {
      lappend physical [$master getName]
    }
  }
}
puts "netlist: leaves out [join $physical {, }]"
puts "netlist: supply pads [join $supply_pads {, }] only with supply pins"

write_verilog -remove_cells [concat $physical $supply_pads] $::env(NETLIST)
write_verilog -include_pwr_gnd -remove_cells $physical $::env(SUPPLY_NETLIST)
