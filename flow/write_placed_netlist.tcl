# Placed netlist as Verilog, for the equivalence check and the scan simulation
read_db $::env(PLACED_DB)

# Cells without signal pins (taps) have no function and no model
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach cell [$library getMasters] {
    set signal_pins 0
    foreach mterm [$cell getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical_only [$cell getName]
    }
  }
}

write_verilog -remove_cells $physical_only $::env(PLACED_NETLIST)
