# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Top grid: rails, then M7 to M9
#
# The rails climb straight to M7. An M5 strap would run into the slices' pins, which sit on M5 tracks
# across 40 um of each slice's edge, whereas the stacked vias leave a free band in the row halo where the
# top's wires drop onto those pins. The cut pitches keep the V6, V7 and V8 arrays at the deck's spacing,
# which the generator's own arrays break above M6.
#
# The drop analysis draws each macro's current at the middle of its supply pins, along the pins: a slice's
# 160 mA or so comes in through fourteen M6 pins of 0.288 um, at 1.3 ohm a micron. With straps 2.7 um
# from that middle, the slices dropped 58 mV and the snoop queue RAMs 88 mV (run top-s3). So a band of M7
# straps of both nets runs over each macro's middle, VDD and VSS 0.4 um either side of it, each M8 pair
# lies along one pair of the slices' supply pins, and M9 straps of both nets flank each slice's middle.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

set m7_width 0.544
set m7_pitch 3.6
set m7_array_pitch 5.4
set band {-1.2 VSS -0.4 VDD 0.4 VSS 1.2 VDD}
# Clear of the band's outer straps by 0.3 um
set band_clearance [expr {1.2 + $m7_width + 0.3}]
# The deck's widest M8 and M9, and the spacing that the technology asks between wide straps, with a margin
set wide 2.0
set wide_spacing 1.2
# Two slices' middles lie 20 periods apart
set m9_pitch 6.912

# Middles of the macros' supply pins, and the y of each slice supply pin
set middles {}
set pins(VDD) {}
set pins(VSS) {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ni {filter_slice fakeregfile_64x64}} continue
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set flipped [expr {[$inst getOrient] eq "MX"}]
  set left {}
  set right {}
  foreach mterm [$master getMTerms] {
    set net [$mterm getName]
    if {$net ni {VDD VSS}} continue
    foreach mpin [$mterm getMPins] {
      foreach geom [$mpin getGeometry] {
        lappend left [expr {$x0 + [$geom xMin] / double($dbu)}]
        lappend right [expr {$x0 + [$geom xMax] / double($dbu)}]
        if {[$master getName] ne "filter_slice"} continue
        set low [expr {[$geom yMin] / double($dbu)}]
        set high [expr {[$geom yMax] / double($dbu)}]
        if {$flipped} {
          lassign [list [expr {$height - $high}] [expr {$height - $low}]] low high
        }
        lappend pins($net) [expr {$y0 + ($low + $high) / 2.0}]
      }
    }
  }
  lappend middles [expr {([tcl::mathfunc::min {*}$left] + [tcl::mathfunc::max {*}$right]) / 2.0}]
}
set middles [lsort -real -unique $middles]
if {[llength $middles] != 3 || [llength $pins(VDD)] != 56 || [llength $pins(VSS)] != 56} {
  utl::error FLW 961 "expected 3 macro columns and 56 slice pins a net, found [llength $middles],\
    [llength $pins(VDD)] and [llength $pins(VSS)]"
}

# M8 pairs along the slices' pin pairs: bottom edge of the pair and the net of its lower strap
set pinned {}
foreach vdd [lsort -real -unique $pins(VDD)] {
  set vss {}
  foreach y $pins(VSS) {
    if {$vss eq "" || abs($y - $vdd) < abs($vss - $vdd)} {
      set vss $y
    }
  }
  if {abs($vss - $vdd) > 0.5} {
    utl::error FLW 962 "no VSS pin beside the VDD pin at y $vdd"
  }
  set middle [expr {($vdd + $vss) / 2.0}]
  set lower [expr {$vdd < $vss ? "POWER" : "GROUND"}]
  lappend pinned [list [expr {$middle - $wide_spacing / 2.0 - $wide}] $lower]
}
set pinned [lsort -real -index 0 -unique $pinned]

# Further M8 pairs, spread evenly over the strips and the channel
set pair_height [expr {2 * $wide + $wide_spacing}]
set pairs {}
set previous_top [expr {$core_bottom + 0.3}]
foreach pair [concat $pinned [list [list [expr {$core_top - 0.3}] END]]] {
  lassign $pair bottom lower
  set room [expr {$bottom - $previous_top}]
  set count [expr {int(floor(($room - $wide_spacing) / ($pair_height + $wide_spacing)))}]
  if {$count > 0} {
    set gap [expr {($room - $count * $pair_height) / double($count + 1)}]
    for {set i 0} {$i < $count} {incr i} {
      lappend pairs [list [expr {$previous_top + $gap + $i * ($pair_height + $gap)}] POWER]
    }
  }
  if {$lower ne "END"} {
    lappend pairs $pair
  }
  set previous_top [expr {$bottom + $pair_height}]
}

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M7 bands over the macros' middles; a strap's offset is its centre
foreach middle $middles {
  foreach {dx net} $band {
    add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch 400 -offset [expr {$middle + $dx - $core_left}] \
      -number_of_straps 1 -nets $net
  }
}

# M7 straps elsewhere, VDD and VSS in turn. Over the slice array they keep 5.4 um: each strap brings a
# via stack down to the rails, and with 3.6 um the router left 200 shorts on M2 and M4 in the crossbar
# fences of both strips (run top-r15). The east strip, whose clock root buffer dropped 14 mV on VSS with
# 5.4 um, takes 3.6 um.
set array_east $core_left
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "filter_slice"} {
    set array_east [expr {max($array_east, [[$inst getBBox] xMax] / double($dbu))}]
  }
}
set index 0
for {set x [expr {$core_left + 2.7}]} {$x < $core_right - 1.0} {set x [expr {$x + ($x < $array_east ? $m7_array_pitch : $m7_pitch)}]} {
  set net [expr {$index % 2 ? "VSS" : "VDD"}]
  incr index
  set near 0
  foreach middle $middles {
    if {abs($x - $middle) < $band_clearance} {
      set near 1
    }
  }
  if {$near} continue
  add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch 400 -offset [expr {$x - $core_left}] \
    -number_of_straps 1 -nets $net
}

# M8 pairs
foreach pair $pairs {
  lassign $pair bottom lower
  add_pdn_stripe -grid core -layer M8 -width $wide -spacing $wide_spacing -pitch 400 \
    -offset [expr {$bottom + $wide / 2.0 - $core_bottom}] -number_of_straps 1 -starts_with $lower
}

# M9: VDD a quarter period left of each slice's middle, VSS a quarter period right
set first [expr {[lindex $middles 0] - $m9_pitch / 4.0}]
set x [expr {$first - $m9_pitch * floor(($first - $core_left - $wide) / $m9_pitch)}]
add_pdn_stripe -grid core -layer M9 -width $wide -spacing [expr {$m9_pitch / 2.0 - $wide}] -pitch $m9_pitch \
  -offset [expr {$x - $core_left}] -starts_with POWER

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Slices: their M6 supply pins join the M7 straps that cross them
define_pdn_grid -name slices -voltage_domains CORE -macro -cells filter_slice
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# Snoop queue RAMs: M5 and M6 straps of both nets across the whole RAM take its M4 rails up to M7
define_pdn_grid -name rams -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid rams -layer M5 -width 0.216 -spacing 0.184 -pitch 0.8 -offset 0.2
add_pdn_stripe -grid rams -layer M6 -width 0.288 -spacing 0.352 -pitch 1.28 -offset 0.3
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}
add_pdn_connect -grid rams -layers {M6 M7} -cut_pitch 0.078
