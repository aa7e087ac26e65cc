# Signal pins: all on the north edge, over the spine, in data-flow order from west to east

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_top [expr {[$die yMax] / double($dbu)}]
set die_middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]

proc bus {name} {
  set bits [lmap bterm [[ord::get_db_block] getBTerms] {
    set bit [$bterm getName]
    if {![regexp "^${name}\\\[(\\d+)\\\]\$" $bit -> index]} continue
    list $index $bit
  }]
  lmap pair [lsort -integer -index 0 $bits] {lindex $pair 1}
}

set order [concat \
  lk_valid [bus lk_data] lk_ready \
  up_valid [bus up_data] up_ready \
  rs_valid [bus rs_data] rs_ready \
  credit_valid \
  scan_en test_mode [bus scan_in] [bus scan_out] \
  clk \
  rst_n]

set signals [lmap bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  $bterm getName
}]
if {[lsort $order] ne [lsort $signals]} {
  utl::error FLW 911 "the pin order names [llength $order] pins, the slice has [llength $signals]"
}

# Four M5 tracks apart, centred on the spine
set pitch 0.192
set start [expr {$die_middle - ([llength $order] - 1) * $pitch / 2.0}]
set x $start
foreach pin $order {
  place_pin -pin_name $pin -layer M5 -location [list $x [expr {$die_top - 0.096}]] \
    -pin_size {0.024 0.192} -force_to_die_boundary
  set x [expr {$x + $pitch}]
}
