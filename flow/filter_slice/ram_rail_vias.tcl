# Tag RAM rail vias in one row, and a second strap pair over the RAMs
#
# The grid draws each via on a 96 nm RAM rail with a pad as tall as the rail and two rows of cuts. Such a
# pad breaks M4.W.3 once it stands alone in the GDS, since the RAMs have no layout. Each one is replaced
# by a via with the same columns of cuts in a single row, in a 72 nm pad flush with the rail's lower edge,
# which keeps both pad edges on the 24 nm M4 grid. To win back the second row, every strap pair of the
# core grid that crosses a RAM gets a twin halfway to the next pair, over that RAM only, with one-cut vias
# onto its rails and vias onto the M6 straps that it crosses. A twin is one M5 track wide, 24 nm, with one
# 24 nm V4 cut on each rail, because the RAMs' own wires cross the RAMs on M5 alone. The kit's M5 widths
# and V4 cut classes allow no width between 24 and 120 nm.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m4 [$tech findLayer M4]
set v4 [$tech findLayer V4]
set m5 [$tech findLayer M5]
set grid [expr {round(0.024 * [$tech getDbUnitsPerMicron])}]

# M4 supply rails of the RAMs, in die coordinates
set rails {}
set rams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "fakeregfile_64x64"} {
    continue
  }
  set transform [$inst getTransform]
  set box [$inst getBBox]
  lappend rams [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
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
        lappend rails [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] [$mterm getName]]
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
        lassign $rail x0 y0 x1 y1 rail_net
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
if {$replaced == 0} {
  utl::error PDN 9001 "no M4 to M5 via found on a RAM rail"
}
if {$left > 0} {
  utl::error PDN 9002 "$left rail vias with a pad as tall as the rail could not be redrawn"
}

# Straps and vias of the core grid that the twins copy
set m6 [$tech findLayer M6]
set dbu [$tech getDbUnitsPerMicron]
set strap_width [expr {round(0.216 * $dbu)}]
set rail_via ""
set strap_via ""
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set m5_straps($net_name) {}
  set m6_straps($net_name) {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          continue
        }
        if {[$via getBottomLayer] eq $m4 && [string match *_rail72 [$via getName]]} {
          foreach box [$via getBoxes] {
            if {[$box getTechLayer] eq $m5 && [$box xMax] - [$box xMin] == $strap_width} {
              set rail_via $via
            }
          }
        } elseif {[$via getBottomLayer] eq $m5 && [$via getTopLayer] eq $m6 && $strap_via eq ""} {
          set strap_via $via
        }
        continue
      }
      set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      if {[$sbox getTechLayer] eq $m5 && [$sbox xMax] - [$sbox xMin] == $strap_width} {
        lappend m5_straps($net_name) $box
      } elseif {[$sbox getTechLayer] eq $m6} {
        lappend m6_straps($net_name) $box
      }
    }
  }
  set home($net_name) [lindex [$net getSWires] 0]
}
if {$rail_via eq "" || $strap_via eq ""} {
  utl::error PDN 9003 "no one-row rail via or M5 to M6 via to copy"
}

# Twin vias: the rail via and the strap via cut down to the twin's width, with one V4 cut and one V5 cut
set twin_width $grid
set half [expr {$twin_width / 2}]
set v4 [$tech findLayer V4]
set twin_rail_via [odb::dbVia_create $block twin_rail]
set twin_rail_cut 0
foreach box [$rail_via getBoxes] {
  set layer [$box getTechLayer]
  if {$layer ne $v4} {
    odb::dbBox_create $twin_rail_via $layer -$half [$box yMin] $half [$box yMax]
  } elseif {!$twin_rail_cut} {
    odb::dbBox_create $twin_rail_via $v4 -$half [$box yMin] $half [$box yMax]
    set twin_rail_cut 1
  }
}
set v5 [$tech findLayer V5]
set twin_strap_via [odb::dbVia_create $block twin_strap]
foreach box [$strap_via getBoxes] {
  set layer [$box getTechLayer]
  if {$layer ne $v5} {
    odb::dbBox_create $twin_strap_via $layer -$half [$box yMin] $half [$box yMax]
  } elseif {[$box xMin] < 0 && [$box xMax] > -$grid} {
    odb::dbBox_create $twin_strap_via $v5 [expr {-$grid / 2}] [$box yMin] [expr {$grid / 2}] [$box yMax]
  }
}

# Twins: half the core pitch of 2.7 um on, each on the nearest M5 track, so that it takes that track alone
lassign [[$block findTrackGrid $m5] getGridPatternX 0] track_x0 track_count track_pitch
set shift [expr {round(1.344 * $dbu)}]
set enclosure [expr {round(0.011 * $dbu)}]
set clearance [expr {round(0.3 * $dbu)}]
set twins 0
set twin_cuts 0
foreach ram $rams {
  lassign $ram ram_x0 ram_y0 ram_x1 ram_y1
  foreach net_name {VDD VSS} {
    foreach strap $m5_straps($net_name) {
      lassign $strap x0 y0 x1 y1
      if {$x1 < $ram_x0 - $shift || $x0 > $ram_x1 || $y0 >= $ram_y1 || $y1 <= $ram_y0} {
        continue
      }
      set twin_center [expr {($x0 + $x1) / 2 + $shift}]
      set twin_center [expr {$track_x0 + round(double($twin_center - $track_x0) / $track_pitch) * $track_pitch}]
      set twin_x0 [expr {$twin_center - $half}]
      set twin_x1 [expr {$twin_x0 + $twin_width}]

      # Wholly on the rails, and clear of every other strap
      set on_rails 0
      foreach rail $rails {
        lassign $rail rail_x0 rail_y0 rail_x1 rail_y1 rail_net
        if {$rail_y0 >= $ram_y0 && $rail_y1 <= $ram_y1 && $rail_x0 + $enclosure <= $twin_x0 && $twin_x1 <= $rail_x1 - $enclosure} {
          set on_rails 1
          break
        }
      }
      set clear 1
      foreach other [concat $m5_straps(VDD) $m5_straps(VSS)] {
        lassign $other other_x0 other_y0 other_x1 other_y1
        if {$other_y0 < $ram_y1 && $other_y1 > $ram_y0 && $other_x0 < $twin_x1 + $clearance && $other_x1 > $twin_x0 - $clearance} {
          set clear 0
          break
        }
      }
      if {!$on_rails || !$clear} {
        continue
      }

      odb::dbSBox_create $home($net_name) $m5 $twin_x0 $ram_y0 $twin_x1 $ram_y1 STRIPE
      incr twins
      set x [expr {($twin_x0 + $twin_x1) / 2}]
      foreach rail $rails {
        lassign $rail rail_x0 rail_y0 rail_x1 rail_y1 rail_net
        if {$rail_net ne $net_name || $rail_y0 < $ram_y0 || $rail_y1 > $ram_y1} {
          continue
        }
        if {$rail_x0 + $enclosure <= $twin_x0 && $twin_x1 <= $rail_x1 - $enclosure} {
          odb::dbSBox_create $home($net_name) $twin_rail_via $x [expr {($rail_y0 + $rail_y1) / 2}] STRIPE
          incr twin_cuts
        }
      }
      foreach m6_strap $m6_straps($net_name) {
        lassign $m6_strap m6_x0 m6_y0 m6_x1 m6_y1
        if {$m6_x0 <= $twin_x0 && $twin_x1 <= $m6_x1 && $ram_y0 <= $m6_y0 && $m6_y1 <= $ram_y1} {
          odb::dbSBox_create $home($net_name) $twin_strap_via $x [expr {($m6_y0 + $m6_y1) / 2}] STRIPE
        }
      }
    }
  }
}
set cuts_after [expr {$cuts_after + $twin_cuts}]
utl::report "RAM rail vias: $replaced of 96 nm replaced on [llength $rails] rails, $twins twin straps, V4 cuts $cuts_before before and $cuts_after after"

# The rails must keep every cut that the grid gave them
if {$cuts_after < $cuts_before} {
  utl::error PDN 9004 "the RAM rails keep $cuts_after of their $cuts_before V4 cuts"
}
