# Instances of one stage database, with master, area and master type (AREA_DB to AREA_LIST)
set path $::env(AREA_DB)
if {![file isfile $path]} {
  puts stderr "no database: $path"
  exit 1
}
read_db $path
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts stderr "no block in $path"
  exit 1
}
set scale [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]

set out [open $::env(AREA_LIST).part w]
puts $out "# block [$block getName]"
puts $out [format "# core %.4f %.4f" [expr {[$core dx] / $scale}] [expr {[$core dy] / $scale}]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $scale / $scale}]
  puts $out [join [list [$inst getName] [$master getName] [format %.6f $area] [$master getType]] "\t"]
}
close $out
file rename -force $::env(AREA_LIST).part $::env(AREA_LIST)
