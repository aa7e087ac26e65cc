# Tag RAM placement: four columns of four, pins facing the logic strips
#
#   column A (MY) | west strip, cores 0-3 | column B (R0) | spine | column C (MY) | east strip, cores 4-7 | column D (R0)
#
# Core k's ways 0 and 1 sit in column A or C and its ways 2 and 3 in column B or D, in row k mod 4
# counted from the north edge, where the pins are.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]

set site_width 0.054
set row_height 0.27
set stack_gap 0.54

# The strips hold only the tag compare and the RAM write logic, under a tenth of the cells, so they are
# narrow and the spine, which holds the rest, is wide. Spine logic that spills into a strip sends its
# wires across the RAM columns, where M6 is the only free horizontal layer.
set strip_width 10.8

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lappend macros $inst
  }
}
if {[llength $macros] != 16} {
  utl::error FLW 901 "expected 16 tag RAMs, found [llength $macros]"
}

set master [[lindex $macros 0] getMaster]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]

# Column origins, on the site grid
set column_x(A) $core_left
set column_x(B) [expr {$core_left + $macro_width + $strip_width}]
set column_x(D) [expr {$core_right - $macro_width}]
set column_x(C) [expr {$column_x(D) - $strip_width - $macro_width}]
foreach column {A B C D} {
  set column_x($column) [expr {round($column_x($column) / $site_width) * $site_width}]
}
set orientation(A) MY
set orientation(B) R0
set orientation(C) MY
set orientation(D) R0

# Core and way pair from the instance name: either two indices (core, pair) or one (RAM number 2k + pair)
set placed {}
foreach inst $macros {
  set name [$inst getName]
  set indices [lmap {match index} [regexp -all -inline {\[(\d+)\\?\]} $name] {set index}]
  if {[llength $indices] == 2} {
    lassign $indices core_index pair
  } elseif {[llength $indices] == 1} {
    set core_index [expr {[lindex $indices 0] / 2}]
    set pair [expr {[lindex $indices 0] % 2}]
  } else {
    utl::error FLW 902 "can't tell core and way pair from $name"
  }
  if {$core_index > 7 || $pair > 1 || [dict exists $placed $core_index,$pair]} {
    utl::error FLW 903 "$name gives core $core_index and pair $pair, out of range or taken"
  }
  dict set placed $core_index,$pair $name

  set column [lindex {A B C D} [expr {($core_index / 4) * 2 + $pair}]]
  set row [expr {3 - $core_index % 4}]
  set y [expr {$core_bottom + $row * ($macro_height + $stack_gap)}]
  set y [expr {round($y / $row_height) * $row_height}]
  place_macro -macro_name $name -location [list $column_x($column) $y] -orientation $orientation($column)
  puts "tag RAM $name: core $core_index ways [expr {2 * $pair}]-[expr {2 * $pair + 1}], column $column, row from north [expr {3 - $row}]"
}

# Keep cells out of the narrow gaps inside each column
foreach column {A B C D} {
  set x0 [expr {round(($column_x($column) - 0.54) * $dbu)}]
  set x1 [expr {round(($column_x($column) + $macro_width + 0.54) * $dbu)}]
  set y0 [expr {round($core_bottom * $dbu)}]
  set y1 [expr {round(($core_bottom + 4 * $macro_height + 3 * $stack_gap + 0.54) * $dbu)}]
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}

# Tag compare beside its RAMs
#
# Each core's compare reads 128 bits from its two RAMs but sends only 12 bits of hit and state on to the
# spine, so it is kept in the strip between them, in the middle third of its row. The placer keeps other
# cells out of a region, so the regions are no larger than that and the rest of the strips stays open.
set strip_left(0) [expr {$column_x(A) + $macro_width}]
set strip_right(0) $column_x(B)
set strip_left(1) [expr {$column_x(C) + $macro_width}]
set strip_right(1) $column_x(D)
for {set core_index 0} {$core_index < 8} {incr core_index} {
  set strip [expr {$core_index / 4}]
  set row [expr {3 - $core_index % 4}]
  set y0 [expr {$core_bottom + $row * ($macro_height + $stack_gap) + $macro_height / 3.0}]
  set y0 [expr {round($y0 / $row_height) * $row_height}]
  set region [odb::dbRegion_create $block compare_core_$core_index]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($strip_left($strip) * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($strip_right($strip) * $dbu)}] [expr {round(($y0 + $macro_height / 3.0) * $dbu)}]
  set group [odb::dbGroup_create $region compare_core_$core_index]

  set pattern [format {^compare\.g_core\\?\[%d\\?\]\.} $core_index]
  set members 0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    utl::error FLW 904 "no cells of core $core_index's tag compare were found"
  }
  puts "core $core_index tag compare: $members cells in strip [lindex {west east} $strip], row [expr {3 - $row}] from north"
}
