# Fenced units: procedures shared by the repair stages after placement and after the clock tree

# A free cell whose neighbours all lie in one fenced unit joins that unit, so that the legalizer keeps it
# beside them instead of pushing it out of the fence. Ports count as no neighbour, which brings each port
# buffer into the unit that it serves. Cells between units stay free.
proc join_units {} {
  set joined 0
  while {1} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} continue
      set group ""
      set alone 1
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} continue
          set other_group [$neighbour getGroup]
          if {$other_group eq "NULL" || [$other_group getName] eq "channel"
              || ($group ne "" && $other_group ne $group)} {
            set alone 0
            break
          }
          set group $other_group
        }
        if {!$alone} break
      }
      if {$alone && $group ne ""} {
        $group addInst $inst
        incr count
      }
    }
    incr joined $count
    if {$count == 0} break
  }
  puts "cells joined to their units: $joined"
}

# A cell that repair left inside a fence joins that fence's unit, so that the legalizer keeps it where
# repair put it. Otherwise restructured logic and buffers inside a fence would be pushed out of the
# fence, which can send them a hundred microns away. The channel between the slice rows takes buffers
# and inverters only.
proc join_fences {} {
  set block [ord::get_db_block]
  set fences {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend fences [lindex [$region getGroups] 0] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} continue
    set box [$inst getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
    set repeater [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
    foreach {group fence} $fences {
      lassign $fence x0 y0 x1 y1
      if {[$group getName] eq "channel" && !$repeater} continue
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  puts "cells joined to the fence they lie in: $joined"
}

# Repair gives a new buffer the unit of the cell that it drives or is driven by, wherever along the wire
# it puts the buffer, and the legalizer would then drag the buffer back into that unit's fence, across
# the die. A cell that lies outside its unit's fence leaves the unit. One whose neighbours all lie in one
# unit joins it again, so only the cells on wires between units stay where repair put them.
proc free_strays {} {
  set freed 0
  foreach inst [[ord::get_db_block] getInsts] {
    set group [$inst getGroup]
    if {$group eq "NULL" || [$inst isFixed]} continue
    set bbox [$inst getBBox]
    set x [$bbox xCenter]
    set y [$bbox yCenter]
    set inside 0
    foreach box [[$group getRegion] getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        set inside 1
      }
    }
    if {!$inside} {
      $group removeInst $inst
      incr freed
    }
  }
  puts "cells freed from a fence that they lie outside: $freed"
}

# A repeater that repair left over a slice has no row under it. One that lies nearer a channel than the
# slice's outer edge moves straight into the nearer channel, keeping its other coordinate, so that a wire
# from strip to strip keeps its repeaters on its way across. The legalizer takes the others to the strip.
proc repeaters_to_channel {} {
  set block [ord::get_db_block]
  set channel [$block findRegion channel]
  set boxes [lsort -command {apply {{a b} {expr {[$b dx] - [$a dx]}}}} [$channel getBoundaries]]
  set row_box [lindex $boxes 0]
  set column_box [lindex $boxes 1]
  set channel_y0 [$row_box yMin]
  set channel_y1 [$row_box yMax]
  set column_x0 [$column_box xMin]
  set column_x1 [$column_box xMax]
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "filter_slice"} {
      lappend slices [$inst getBBox]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || ![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} continue
    set bbox [$inst getBBox]
    set x [$bbox xCenter]
    set y [$bbox yCenter]
    foreach slice $slices {
      if {$x < [$slice xMin] || $x >= [$slice xMax] || $y < [$slice yMin] || $y >= [$slice yMax]} continue
      if {[$slice yMin] >= $channel_y1} {
        set to_row [expr {$y - $channel_y1}]
        set to_edge [expr {[$slice yMax] - $y}]
      } else {
        set to_row [expr {$channel_y0 - $y}]
        set to_edge [expr {$y - [$slice yMin]}]
      }
      if {[$slice xMax] <= $column_x0} {
        set to_column [expr {$column_x0 - $x}]
      } else {
        set to_column [expr {$x - $column_x1}]
      }
      lassign [$inst getLocation] location_x location_y
      if {$to_row <= $to_column && $to_row < $to_edge} {
        $inst setLocation $location_x [expr {($channel_y0 + $channel_y1) / 2}]
      } elseif {$to_column < $to_row && $to_column < $to_edge} {
        $inst setLocation [expr {($column_x0 + $column_x1) / 2}] $location_y
      } else {
        break
      }
      [lindex [$channel getGroups] 0] addInst $inst
      incr moved
      break
    }
  }
  puts "repeaters moved from over a slice into a channel: $moved"
}
