# Abstract of the routed top for the chip: outline, signal pins, M9 supply pins, and every metal layer
# blocked but for its pins
#
# The stock abstract writer either grows the routed shapes, which leaves gaps between the top's own wires
# open to the chip, or covers each layer whole, pins included. M8 and M9 are blocked too, because the
# top's straps run there and only the M9 ones are pins.

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_64x64.lef} {
  read_lef $lef_dir/$lef
}
read_lef $::env(TOP_SLICE_LEF)
read_def $::env(TOP_SOURCE_DEF)
set lef_file $::env(TOP_LEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [$die dx]
set height [$die dy]
set name [$block getName]

# Clearance kept open around each signal pin, as in the slice's abstract: the router takes an
# obstruction as wide metal, and one pitch left pins without an access point there.
set pin_clearance [expr {round(0.08 * $dbu)}]
set blocked_layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}

proc microns {value} {
  global dbu
  format %.4f [expr {double($value) / $dbu}]
}

# Openings per layer
foreach layer $blocked_layers {
  set openings($layer) {}
}

set pins {}
set supply_pins 0
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend shapes $layer $rect
      if {$layer ni $blocked_layers} continue
      if {$supply} {
        lappend openings($layer) $rect
      } else {
        lassign $rect x0 y0 x1 y1
        lappend openings($layer) [list [expr {max(0, $x0 - $pin_clearance)}] \
          [expr {max(0, $y0 - $pin_clearance)}] [expr {min($width, $x1 + $pin_clearance)}] \
          [expr {min($height, $y1 + $pin_clearance)}]]
      }
    }
  }
  if {$shapes eq {}} {
    utl::error FLW 951 "pin [$bterm getName] of $name has no shape"
  }
  incr supply_pins $supply
  lappend pins [list [$bterm getName] [$bterm getIoType] [$bterm getSigType] $shapes]
}
if {$supply_pins != 2} {
  utl::error FLW 952 "$name has $supply_pins supply pins, not VDD and VSS"
}

# Whole layer less its openings, cut into horizontal slabs
proc blockage {openings} {
  global width height
  set edges [list 0 $height]
  foreach rect $openings {
    lappend edges [lindex $rect 1] [lindex $rect 3]
  }
  set edges [lsort -integer -unique $edges]
  set rects {}
  foreach y0 [lrange $edges 0 end-1] y1 [lrange $edges 1 end] {
    set spans {}
    foreach rect $openings {
      lassign $rect x0 ry0 x1 ry1
      if {$ry0 <= $y0 && $ry1 >= $y1} {
        lappend spans [list $x0 $x1]
      }
    }
    set x 0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span x0 x1
      if {$x0 > $x} {
        lappend rects [list $x $y0 $x0 $y1]
      }
      set x [expr {max($x, $x1)}]
    }
    if {$x < $width} {
      lappend rects [list $x $y0 $width $y1]
    }
  }
  return $rects
}

# LEF
set lef [open $lef_file w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef ""
puts $lef "MACRO $name"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN $name 0 0 ;"
puts $lef "  SIZE [microns $width] BY [microns $height] ;"
puts $lef "  SYMMETRY X Y ;"

foreach pin $pins {
  lassign $pin pin_name direction use shapes
  puts $lef "  PIN $pin_name"
  puts $lef "    DIRECTION $direction ;"
  puts $lef "    USE $use ;"
  puts $lef "    PORT"
  foreach {layer rect} $shapes {
    puts $lef "      LAYER $layer ;"
    puts $lef "        RECT [join [lmap value $rect {microns $value}]] ;"
  }
  puts $lef "    END"
  puts $lef "  END $pin_name"
}

puts $lef "  OBS"
foreach layer $blocked_layers {
  puts $lef "    LAYER $layer ;"
  foreach rect [blockage $openings($layer)] {
    puts $lef "      RECT [join [lmap value $rect {microns $value}]] ;"
  }
}
puts $lef "  END"
puts $lef "END $name"
puts $lef ""
puts $lef "END LIBRARY"
close $lef

puts "abstract of $name: [llength $pins] pins, $supply_pins of them supply pins, written to $lef_file"
