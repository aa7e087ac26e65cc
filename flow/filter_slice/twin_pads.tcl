# Twin straps' M4 pads, widened on the routed slice
#
# The grid step draws each twin rail via at the twin's 24 nm on M4 too. The RAM's rail is only in its
# abstract, so in the GDS such a pad stands alone and breaks M4's minimum horizontal width of 44 nm. We
# swap every one for a copy whose M4 pad is square at the rail via's 72 nm, once routing is done: the pad
# lies on the RAM's rail, which the RAM's abstract holds, so no route comes near it, and the layout up to
# routing stays the one that the ECO's patch was found on.
set block [ord::get_db_block]
set m4 [[ord::get_db_tech] findLayer M4]
set narrow [$block findVia twin_rail]
if {$narrow eq "NULL"} {
  utl::error PDN 9010 "no twin rail via to widen"
}

set wide [odb::dbVia_create $block twin_rail_pad]
foreach box [$narrow getBoxes] {
  set layer [$box getTechLayer]
  if {$layer eq $m4} {
    set pad_half [expr {([$box yMax] - [$box yMin]) / 2}]
    odb::dbBox_create $wide $layer -$pad_half [$box yMin] $pad_half [$box yMax]
  } else {
    odb::dbBox_create $wide $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

set swapped 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set places {}
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] && [$sbox getBlockVia] eq $narrow} {
        lappend places [$sbox getViaXY] $sbox
      }
    }
    foreach {place sbox} $places {
      odb::dbSBox_destroy $sbox
      odb::dbSBox_create $swire $wide {*}$place STRIPE
      incr swapped
    }
  }
}
if {$swapped == 0} {
  utl::error PDN 9011 "no twin rail via found on the grid"
}
utl::report "Twin rail vias widened to a 72 nm M4 pad: $swapped"
