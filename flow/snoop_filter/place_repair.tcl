# Timing repair of the placed top, with placement parasitics, then legalization
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
report_worst_slack -max
report_tns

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
    set repeater [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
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

# A repeater that repair left over a slice has no row under it. One that lies nearer the channel between
# the slice rows than the slice's outer edge moves straight into the channel, keeping its x, so that a
# wire from strip to strip keeps a repeater halfway. The legalizer takes the others to the strip.
proc repeaters_to_channel {} {
  set block [ord::get_db_block]
  set channel [$block findRegion channel]
  set box [lindex [$channel getBoundaries] 0]
  set channel_y0 [$box yMin]
  set channel_y1 [$box yMax]
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "filter_slice"} {
      lappend slices [$inst getBBox]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
    set bbox [$inst getBBox]
    set x [$bbox xCenter]
    set y [$bbox yCenter]
    foreach slice $slices {
      if {$x < [$slice xMin] || $x >= [$slice xMax] || $y < [$slice yMin] || $y >= [$slice yMax]} continue
      if {[$slice yMin] >= $channel_y1} {
        set to_channel [expr {$y - $channel_y1}]
        set to_edge [expr {[$slice yMax] - $y}]
      } else {
        set to_channel [expr {$channel_y0 - $y}]
        set to_edge [expr {$y - [$slice yMin]}]
      }
      if {$to_channel < $to_edge} {
        lassign [$inst getLocation] location_x location_y
        $inst setLocation $location_x [expr {($channel_y0 + $channel_y1) / 2}]
        [lindex [$channel getGroups] 0] addInst $inst
        incr moved
      }
      break
    }
  }
  puts "repeaters moved from over a slice into the channel: $moved"
}

# Slew, capacitance and fanout, then setup in two rounds, each legalized before the next reads the
# wires. The first round sizes buffers for places that the legalizer may not keep.
join_units
repair_design
foreach round {1 2} {
  repair_timing -setup -repair_tns 100
  free_strays
  join_units
  repeaters_to_channel
  join_fences
  detailed_placement
  estimate_parasitics -placement
  report_worst_slack -max
  report_tns
}

optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $::env(RESULTS_DIR)/3_6_place_repaired.odb
