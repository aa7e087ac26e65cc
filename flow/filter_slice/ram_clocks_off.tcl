# Tag RAM clock pins off their gates while the tree is built
#
# Each RAM clock pin is the only load of its own clock gate. Left on, it gets a macro tree of its own that
# the builder balances apart from the registers. Taken off, the gates are leaves of the register tree,
# and post_cts.tcl puts the pins back on the same nets.
set ::ram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    lappend ::ram_clock_pins [$inst getName] $pin [[$iterm getNet] getName]
    $iterm disconnect
  }
}
if {[llength $::ram_clock_pins] != 96} {
  utl::error FLW 951 "expected 32 tag RAM clock pins, took [expr {[llength $::ram_clock_pins] / 3}] off"
}
puts "tag RAM clocks: [expr {[llength $::ram_clock_pins] / 3}] pins off their gates"
