# Tag RAM rail vias in one row
#
# The grid draws each via on a 96 nm RAM rail with a pad as tall as the rail and two rows of cuts. Such a
# pad breaks M4.W.3 once it stands alone in the GDS, so each one is replaced by a via with the same
# columns of cuts in a single row, in a 72 nm pad flush with the rail's lower edge, which keeps both pad
# edges on the 24 nm M4 grid. The RAM grid's straps come at twice the core grid's pitch to make up for
# the second row.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m4 [$tech findLayer M4]
set v4 [$tech findLayer V4]
set m5 [$tech findLayer M5]
set grid [expr {round(0.024 * [$tech getDbUnitsPerMicron])}]

# M4 supply rails of the RAMs, in die coordinates
set rails {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "fakeregfile_64x64"} {
    continue
  }
  set transform [$inst getTransform]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $m4} {
          continue
        }
        set rect [$box getBox]
        $transform apply $rect
        lappend rails [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
}

# Replacement of a rail via: the same columns of cuts in one row, in a 72 nm pad
proc rail_via {block via m4 v4 m5 grid} {
  set name "[$via getName]_rail72"
  set found [$block findVia $name]
  if {$found ne "NULL"} {
    return $found
  }
  set replacement [odb::dbVia_create $block $name]
  set columns {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer eq $m4} {
      odb::dbBox_create $replacement $m4 [$box xMin] [expr {-2 * $grid}] [$box xMax] $grid
    } elseif {$layer eq $m5} {
      odb::dbBox_create $replacement $m5 [$box xMin] [expr {-$grid}] [$box xMax] 0
    } elseif {$layer eq $v4 && [list [$box xMin] [$box xMax]] ni $columns} {
      lappend columns [list [$box xMin] [$box xMax]]
      odb::dbBox_create $replacement $v4 [$box xMin] [expr {-$grid}] [$box xMax] 0
    }
  }
  return $replacement
}

# Every M4 to M5 via on a rail whose pad is as tall as the rail
set replaced 0
set left 0
set cuts_before 0
set cuts_after 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} {
        set via [$sbox getTechVia]
      }
      if {[$via getBottomLayer] ne $m4 || [$via getTopLayer] ne $m5} {
        continue
      }
      set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      set rail_height 0
      foreach rail $rails {
        lassign $rail x0 y0 x1 y1
        if {$x0 <= $x && $x <= $x1 && $y0 <= $y && $y <= $y1} {
          set rail_height [expr {$y1 - $y0}]
          break
        }
      }
      if {$rail_height == 0} {
        continue
      }
      set cuts 0
      set pad_height 0
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $v4} {
          incr cuts
        } elseif {[$box getTechLayer] eq $m4} {
          set pad_height [expr {[$box yMax] - [$box yMin]}]
        }
      }
      incr cuts_before $cuts
      if {$pad_height != $rail_height} {
        incr cuts_after $cuts
        continue
      }
      if {[$sbox getBlockVia] eq "NULL"} {
        incr cuts_after $cuts
        incr left
        continue
      }
      set replacement [rail_via $block $via $m4 $v4 $m5 $grid]
      set shape [$sbox getWireShapeType]
      odb::dbSBox_destroy $sbox
      odb::dbSBox_create $swire $replacement $x $y $shape
      foreach box [$replacement getBoxes] {
        if {[$box getTechLayer] eq $v4} {
          incr cuts_after
        }
      }
      incr replaced
    }
  }
}
utl::report "RAM rail vias: $replaced of 96 nm replaced on [llength $rails] rails, V4 cuts $cuts_before before and $cuts_after after"
if {$replaced == 0} {
  utl::error PDN 9001 "no M4 to M5 via found on a RAM rail"
}
if {$left > 0} {
  utl::error PDN 9002 "$left rail vias with a pad as tall as the rail could not be redrawn"
}
