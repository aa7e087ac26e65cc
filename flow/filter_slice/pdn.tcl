# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M6 bands for the top's crossbar
#
# The top crosses the slice east to west on M6, so a third of the M6 tracks stays free in bands of at
# most 8 um, one in the middle of each equal slice of the die's height (five of 7.92 um on a 118.8 um
# die). Straps hug both sides of every band and split the stretch between two bands, so that no two
# neighbouring M6 straps are more than about 8.7 um apart.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_height [expr {([$die yMax] - [$die yMin]) / double($dbu)}]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set band_count [expr {int(ceil($die_height / 24.0))}]
set band_period [expr {$die_height / $band_count}]
set band_height [expr {$band_period / 3.0}]
set strap_width 0.288
set strap_spacing 0.096
set strap_pair [expr {2 * $strap_width + $strap_spacing}]
# The grid moves a strap pair up to 0.144 um down from its offset, and a strap that then touches a band
# is dropped without an error. With 0.1 um the ground strap above every band was lost.
set clearance 0.3

set bands {}
set straps {}
for {set band 0} {$band < $band_count} {incr band} {
  set bottom [expr {$band * $band_period + $band_height}]
  set top [expr {$bottom + $band_height}]
  lappend bands [list $bottom $top]
  lappend straps [expr {$bottom - $clearance - $strap_pair}]
  lappend straps [expr {$top + $clearance}]
  if {$band < $band_count - 1} {
    lappend straps [expr {($top + $bottom + $band_period - $strap_pair) / 2.0}]
  }
}

# Standard-cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# Each tag RAM draws about 6 mW through the M5 straps that cross its M4 rails. Straps of 0.12 um every
# 5.4 um dropped 2.4% there, against the slice's 1%. These take a fifth of M5.
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.096 -pitch 2.7 -offset 0.3
foreach y [lsort -real $straps] {
  add_pdn_stripe -grid core -layer M6 -width $strap_width -spacing $strap_spacing -pitch $die_height \
    -offset [expr {$y - $core_bottom}] -number_of_straps 1
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Tag RAMs: their M4 rails join the M5 straps that cross them
define_pdn_grid -name rams -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo {1.08 0.54 1.08 0.54}
add_pdn_connect -grid rams -layers {M4 M5}

# Keep the slice's own wires out of the bands
set m6 [[ord::get_db_tech] findLayer M6]
foreach band $bands {
  lassign $band bottom top
  odb::dbObstruction_create $block $m6 [$die xMin] [expr {round($bottom * $dbu)}] \
    [$die xMax] [expr {round($top * $dbu)}]
}
