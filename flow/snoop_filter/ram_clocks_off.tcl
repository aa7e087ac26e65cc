# Snoop queue RAM clock pins off their gates while the tree is built
#
# As in the slice, each RAM clock pin is the only load of its own clock gate, and the tree builder would
# put it on the macro tree with the slices' clock pins. Taken off, the gates are leaves of the register
# tree, and post_cts.tcl puts the pins back on the same nets.
set ::ram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    lappend ::ram_clock_pins [$inst getName] $pin [[$iterm getNet] getName]
    $iterm disconnect
  }
}
if {[llength $::ram_clock_pins] != 12} {
  utl::error FLW 961 "expected 4 snoop queue RAM clock pins, took [expr {[llength $::ram_clock_pins] / 3}] off"
}
puts "snoop queue RAM clocks: [expr {[llength $::ram_clock_pins] / 3}] pins off their gates"
