# Tag RAM rail vias, redrawn after the grid is built
#
# The RAMs have no layout, so the M4 pad of each via on their 96 nm rails stands alone in the GDS, and a
# pad as tall as the rail breaks M4.W.3. Each such via is replaced by one whose pad is 72 nm tall and
# flush with the rail's lower edge, so that both pad edges stay on the 24 nm M4 grid. A 72 nm pad holds
# a single row of cuts, because two rows need 24 + 33 + 24 nm: a two-row via keeps one cut of its pair.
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
      if {$pad_height != $rail_height || [$sbox getBlockVia] eq "NULL"} {
        incr cuts_after $cuts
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
