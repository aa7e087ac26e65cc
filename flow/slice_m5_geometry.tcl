# GCell grid, M5 tracks, M5 straps and RAM outlines of one slice database (M5_DB to M5_GEOMETRY)
set path $::env(M5_DB)
if {![file isfile $path]} {
  puts stderr "no database: $path"
  exit 1
}
read_db $path
set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]

set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  puts stderr "$path holds no gcell grid"
  exit 1
}
set out [open $::env(M5_GEOMETRY).part w]
puts $out "dbu [$block getDbUnitsPerMicron]"
set core [$block getCoreArea]
puts $out "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $out "gcell_x [$grid getGridX]"
puts $out "gcell_y [$grid getGridY]"

set tracks [$block findTrackGrid $m5]
puts $out "tracks_x [$tracks getGridX]"

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    puts $out "ram [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}

foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $m5} {
        puts $out "strap [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
}
close $out
file rename -force $::env(M5_GEOMETRY).part $::env(M5_GEOMETRY)
