# Slice and snoop queue RAM placement
#
#   north strip: core ports 0-3, crossbar registers of slices 0 and 1
#   slice_0 (R0)  | channel | slice_1 (R0)  | east strip: snoop queue RAMs, dispatch, result port,
#   channel                                 |             register block
#   slice_2 (MX)  | channel | slice_3 (MX)  |
#   south strip: core ports 4-7, crossbar registers of slices 2 and 3
#
# Every slice has its pins on its north edge as drawn, so the southern pair is mirrored to face the
# south strip. The channels lose their rows, so they hold only the top's wires and grid. Placement
# blockages there either let logic in (soft ones) or fail the placement check over the taps (hard ones).

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_right [expr {[$core xMax] / double($dbu)}]
set die [$block getDieArea]
set die_top [expr {[$die yMax] / double($dbu)}]

set west_margin $::env(TOP_WEST_MARGIN)
set channel $::env(TOP_CHANNEL)
set strip $::env(TOP_STRIP)

set slices {}
set rams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    filter_slice {lappend slices $inst}
    fakeregfile_64x64 {lappend rams $inst}
  }
}
if {[llength $slices] != 4 || [llength $rams] != 2} {
  utl::error FLW 951 "expected 4 slices and 2 snoop queue RAMs, found [llength $slices] and [llength $rams]"
}

set slice_master [[lindex $slices 0] getMaster]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]

# Slice array
set column_x(0) $west_margin
set column_x(1) [expr {$west_margin + $slice_width + $channel}]
set row_y(south) $strip
set row_y(north) [expr {$strip + $slice_height + $channel}]
if {$row_y(north) + $slice_height + $strip > $die_top + 0.001} {
  utl::error FLW 952 "two slice rows, the channel and both strips need more than the die's [format %.2f $die_top] um"
}

set placed {}
foreach inst $slices {
  set name [$inst getName]
  if {![regexp {^slice_(\d)$} $name -> index] || $index > 3 || $index in $placed} {
    utl::error FLW 953 "can't tell the slice number of $name"
  }
  lappend placed $index
  set column [expr {$index % 2}]
  if {$index < 2} {
    set row north
    set orientation R0
  } else {
    set row south
    set orientation MX
  }
  place_macro -macro_name $name -location [list $column_x($column) $row_y($row)] -orientation $orientation
  puts "slice $name: $row row, column $column, $orientation"
}

# Snoop queue RAMs: stacked at the middle of the east strip, pins facing west toward the queue logic.
# A few microns stay free east of them for the port wires on M4.
set ram_master [[lindex $rams 0] getMaster]
set ram_width [expr {[$ram_master getWidth] / double($dbu)}]
set ram_height [expr {[$ram_master getHeight] / double($dbu)}]
set ram_gap 2.16
set ram_east_clearance 4.32
set ram_x [expr {$core_right - $ram_east_clearance - $ram_width}]
set ram_x [expr {floor($ram_x / 0.054) * 0.054}]
set middle [expr {$die_top / 2.0}]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $rams] \
  y [list [expr {$middle + $ram_gap / 2.0}] [expr {$middle - $ram_gap / 2.0 - $ram_height}]] {
  set y [expr {round($y / 0.27) * 0.27}]
  place_macro -macro_name [$inst getName] -location [list $ram_x $y] -orientation R0
  puts "snoop queue RAM [$inst getName]: x $ram_x, y $y"
}

# Channels: no rows
proc cut_rows_in {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cut_x0 [expr {round($x0 * $dbu)}]
  set cut_y0 [expr {round($y0 * $dbu)}]
  set cut_x1 [expr {round($x1 * $dbu)}]
  set cut_y1 [expr {round($y1 * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $cut_x0 || [$box xMin] >= $cut_x1 || [$box yMax] <= $cut_y0 || [$box yMin] >= $cut_y1} continue
    set name [$row getName]
    set site [$row getSite]
    set orientation [$row getOrient]
    set spacing [$row getSpacing]
    set row_x0 [$box xMin]
    set row_x1 [$box xMax]
    set row_y [$box yMin]
    odb::dbRow_destroy $row
    if {$row_x0 < $cut_x0} {
      odb::dbRow_create $block ${name}_west $site $row_x0 $row_y $orientation HORIZONTAL \
        [expr {($cut_x0 - $row_x0) / $spacing}] $spacing
    }
    if {$row_x1 > $cut_x1} {
      odb::dbRow_create $block ${name}_east $site $cut_x1 $row_y $orientation HORIZONTAL \
        [expr {($row_x1 - $cut_x1) / $spacing}] $spacing
    }
  }
}
set array_east [expr {$column_x(1) + $slice_width}]
cut_rows_in [expr {$column_x(0) + $slice_width}] $row_y(south) $column_x(1) [expr {$row_y(north) + $slice_height}]
cut_rows_in $column_x(0) [expr {$row_y(south) + $slice_height}] $array_east $row_y(north)
