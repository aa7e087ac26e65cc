# Slice and snoop queue RAM placement, and the fences of the top's units
#
#   north strip: core ports 0-3 along the edge, crossbars of slices 0 and 1 above their pins
#   slice_0 (R0)  | channel | slice_1 (R0)  | east strip: result dispatch, register block,
#   channel                                 |             snoop queue beside its RAMs
#   slice_2 (MX)  | channel | slice_3 (MX)  |
#   south strip: crossbars of slices 2 and 3 below their pins, core ports 4-7 along the edge
#
# Every slice has its pins on its north edge as drawn, so the southern pair is mirrored to face the
# south strip. Both channels between the slices keep their rows for the repeaters of the wires that
# cross from strip to strip, which would otherwise run 250 um over two slices unbuffered, or round them
# through the east strip. A fence of their own keeps logic out of them. Placement blockages there either
# let logic in (soft ones) or fail the placement check over the taps (hard ones).

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set die [$block getDieArea]
set die_top [expr {[$die yMax] / double($dbu)}]

set west_margin $::env(TOP_WEST_MARGIN)
set channel $::env(TOP_CHANNEL)
set strip $::env(TOP_STRIP)
set halo 1.08
set row_height 0.27
set site_width 0.054

set slices {}
set rams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    filter_slice {lappend slices $inst}
    fakeregfile_64x64 {lappend rams $inst}
  }
}
if {[llength $slices] != 4 || [llength $rams] != 2} {
  utl::error FLW 951 "expected 4 slices and 2 snoop queue RAMs, found [llength $slices] and [llength $rams]"
}

set slice_master [[lindex $slices 0] getMaster]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]

# Slice array
set column_x(0) $west_margin
set column_x(1) [expr {$west_margin + $slice_width + $channel}]
set row_y(south) $strip
set row_y(north) [expr {$strip + $slice_height + $channel}]
if {$row_y(north) + $slice_height + $strip > $die_top + 0.001} {
  utl::error FLW 952 "two slice rows, the channel and both strips need more than the die's [format %.2f $die_top] um"
}

set placed {}
foreach inst $slices {
  set name [$inst getName]
  if {![regexp {^slice_(\d)$} $name -> index] || $index > 3 || $index in $placed} {
    utl::error FLW 953 "can't tell the slice number of $name"
  }
  lappend placed $index
  set slice_inst($index) $inst
  set column [expr {$index % 2}]
  if {$index < 2} {
    set row north
    set orientation R0
  } else {
    set row south
    set orientation MX
  }
  place_macro -macro_name $name -location [list $column_x($column) $row_y($row)] -orientation $orientation
  puts "slice $name: $row row, column $column, $orientation"
}

# Snoop queue RAMs: stacked at the middle of the east strip, pins facing west toward the queue logic.
# A few microns stay free east of them for the port wires on M4.
set ram_master [[lindex $rams 0] getMaster]
set ram_width [expr {[$ram_master getWidth] / double($dbu)}]
set ram_height [expr {[$ram_master getHeight] / double($dbu)}]
set ram_gap 2.16
set ram_east_clearance 4.32
set ram_x [expr {$core_right - $ram_east_clearance - $ram_width}]
set ram_x [expr {floor($ram_x / $site_width) * $site_width}]
set middle [expr {$die_top / 2.0}]
set ram_bottom $die_top
set ram_top 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $rams] \
  y [list [expr {$middle + $ram_gap / 2.0}] [expr {$middle - $ram_gap / 2.0 - $ram_height}]] {
  set y [expr {round($y / $row_height) * $row_height}]
  place_macro -macro_name [$inst getName] -location [list $ram_x $y] -orientation R0
  set ram_bottom [expr {min($ram_bottom, $y)}]
  set ram_top [expr {max($ram_top, $y + $ram_height)}]
  puts "snoop queue RAM [$inst getName]: x $ram_x, y $y"
}

set array_east [expr {$column_x(1) + $slice_width}]

# Channels between the slices: repeaters only. The fence starts with no cells. The repair after placement
# adds the buffers and inverters that it puts there, and the legalizer keeps everything else out. The
# channel between the rows comes first, and the column channel follows in two boxes, north and south of it.
set region [odb::dbRegion_create $block channel]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($column_x(0) * $dbu)}] [expr {round(($row_y(south) + $slice_height) * $dbu)}] \
  [expr {round($array_east * $dbu)}] [expr {round($row_y(north) * $dbu)}]
foreach row {south north} {
  odb::dbBox_create $region [expr {round(($column_x(0) + $slice_width) * $dbu)}] [expr {round($row_y($row) * $dbu)}] \
    [expr {round($column_x(1) * $dbu)}] [expr {round(($row_y($row) + $slice_height) * $dbu)}]
}
odb::dbGroup_create $region channel

# Units of the top
#
# Synthesis keeps the names of registers only, so each unit is first its registers by name. A gate then
# joins the unit whose cells take every output it drives, repeated until nothing changes, which brings
# in the logic in front of each register. The buffers that repair adds later stay free at first, so each
# fence leaves room around it.
set unit_patterns {
  {^slices\\?\[(\d)\\?\]\.crossbar\.} crossbar
  {^cores\\?\[(\d)\\?\]\.port\.} core_port
  {^slices\\?\[(\d)\\?\]\.dispatch\.} dispatch
  {^snoop_queue\.} snoop_queue
  {^(register_block|core_registers)\.} registers
}

# Registers by name
set free {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set found ""
  foreach {pattern kind} $unit_patterns {
    if {[regexp $pattern $name -> index]} {
      set found [expr {$kind in {crossbar core_port dispatch} ? "${kind}_$index" : $kind}]
      break
    }
  }
  if {$found eq ""} {
    lappend free $inst
  } else {
    set unit($inst) $found
  }
}

# Logic in front of each unit's registers
while {1} {
  set joined 0
  set left {}
  foreach inst $free {
    set target ""
    set alone 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {[llength [$net getBTerms]] > 0} {
        set alone 0
        break
      }
      foreach load [$net getITerms] {
        if {$load eq $iterm} continue
        set other [$load getInst]
        if {![info exists unit($other)] || ($target ne "" && $target ne $unit($other))} {
          set alone 0
          break
        }
        set target $unit($other)
      }
      if {!$alone} break
    }
    if {$alone && $target ne ""} {
      set unit($inst) $target
      incr joined
    } else {
      lappend left $inst
    }
  }
  set free $left
  if {$joined == 0} break
}

# A gate that is still free and takes all its inputs from one unit joins that unit. Synthesis shares
# such gates between the units that a register feeds (an inverted send bit, say), and a gate placed at
# the far end makes a round trip of the wire back to the near one.
while {1} {
  set joined 0
  set left {}
  foreach inst $free {
    set source ""
    set alone 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {[llength [$net getBTerms]] > 0} {
        set alone 0
        break
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set other [$driver getInst]
        if {![info exists unit($other)] || ($source ne "" && $source ne $unit($other))} {
          set alone 0
        } else {
          set source $unit($other)
        }
      }
      if {!$alone} break
    }
    if {$alone && $source ne ""} {
      set unit($inst) $source
      incr joined
    } else {
      lappend left $inst
    }
  }
  set free $left
  if {$joined == 0} break
}

set units [dict create]
set unit_area [dict create]
foreach inst [array names unit] {
  set master [$inst getMaster]
  dict lappend units $unit($inst) $inst
  dict incr unit_area $unit($inst) [expr {[$master getWidth] * [$master getHeight]}]
}
foreach name {crossbar_0 crossbar_1 crossbar_2 crossbar_3 core_port_0 core_port_1 core_port_2 core_port_3
  core_port_4 core_port_5 core_port_6 core_port_7 dispatch_0 dispatch_1 dispatch_2 dispatch_3 snoop_queue
  registers} {
  if {![dict exists $units $name]} {
    utl::error FLW 954 "no cells of $name were found"
  }
}
puts "units: [dict size $units], [llength $free] cells left free"

# Fence boxes, made once every unit has its place
set density $::env(TOP_FENCE_DENSITY)
set cell_area [dict map {name area} $unit_area {expr {$area / double($dbu) / $dbu}}]
set boxes [dict create]

# Height of a fence of fixed width, in whole rows at the fence density
proc fence_height {cells width density row_height} {
  expr {ceil($cells / $density / $width / $row_height) * $row_height}
}

# Middle of a set of top pins along one axis
proc pin_middle {bterms axis} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set sum 0.0
  foreach bterm $bterms {
    set box [$bterm getBBox]
    set sum [expr {$sum + ($axis eq "x" ? [$box xCenter] : [$box yCenter])}]
  }
  expr {$sum / [llength $bterms] / $dbu}
}

proc top_pins {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp $pattern [$bterm getName]]} {
      lappend found $bterm
    }
  }
  if {$found eq ""} {
    utl::error FLW 958 "no top pin like $pattern"
  }
  return $found
}

# Core ports: each in its quarter of its strip against the die edge, under its own pins
set strip_west $core_left
set strip_east $array_east
set quarter [expr {($strip_east - $strip_west) / 4.0}]
set core_width [expr {$quarter - $::env(TOP_FENCE_GAP)}]
set core_band_edge(north) $core_top
set core_band_edge(south) $core_bottom
for {set core_index 0} {$core_index < 8} {incr core_index} {
  set name core_port_$core_index
  set centre [pin_middle [top_pins "^core${core_index}_"] x]
  set height [fence_height [dict get $cell_area $name] $core_width $density $row_height]
  set x0 [expr {max($strip_west, $centre - $core_width / 2.0)}]
  set x1 [expr {min($strip_east, $x0 + $core_width)}]
  if {$core_index < 4} {
    dict set boxes $name [list $x0 [expr {$core_top - $height}] $x1 $core_top]
    set core_band_edge(north) [expr {min($core_band_edge(north), $core_top - $height)}]
  } else {
    dict set boxes $name [list $x0 $core_bottom $x1 [expr {$core_bottom + $height}]]
    set core_band_edge(south) [expr {max($core_band_edge(south), $core_bottom + $height)}]
  }
}

# Crossbars: in the strip against the slice, centred on its lookup and update pins
set crossbar_width $::env(TOP_CROSSBAR_WIDTH)
foreach index {0 1 2 3} {
  set name crossbar_$index
  set pins {}
  foreach iterm [$slice_inst($index) getITerms] {
    if {[regexp {^(lk|up)_} [[$iterm getMTerm] getName]]} {
      lappend pins [expr {[[$iterm getBBox] xCenter] / double($dbu)}]
    }
  }
  if {$pins eq ""} {
    utl::error FLW 957 "slice_$index has no lookup or update pins"
  }
  set centre [expr {([tcl::mathfunc::min {*}$pins] + [tcl::mathfunc::max {*}$pins]) / 2.0}]
  set height [fence_height [dict get $cell_area $name] $crossbar_width $density $row_height]
  set column [expr {$index % 2}]
  set x0 [expr {max($column_x($column), $centre - $crossbar_width / 2.0)}]
  set x1 [expr {min($column_x($column) + $slice_width, $x0 + $crossbar_width)}]
  if {$index < 2} {
    set y0 [expr {$row_y(north) + $slice_height + $halo}]
    set y1 [expr {$y0 + $height}]
    set room [expr {$core_band_edge(north) - $y1}]
  } else {
    set y1 [expr {$row_y(south) - $halo}]
    set y0 [expr {$y1 - $height}]
    set room [expr {$y0 - $core_band_edge(south)}]
  }
  if {$room < $row_height - 1e-6} {
    utl::error FLW 959 [format "the strip leaves %.2f um between %s and the core ports" $room $name]
  }
  dict set boxes $name [list $x0 $y0 $x1 $y1]
}

# East strip: each dispatch beside its result lane, the register block beside the AHB-Lite pins, and the
# snoop queue between the slices and its RAMs, beside the system snoop pins
set east_x0 [expr {$array_east + $halo}]
set east_width [expr {$core_right - $east_x0}]
foreach index {0 1 2 3} {
  set name dispatch_$index
  set lane {}
  foreach bterm [top_pins {^result_data\[\d+\]$}] {
    regexp {\[(\d+)\]} [$bterm getName] -> bit
    if {$bit / 48 == $index} {
      lappend lane $bterm
    }
  }
  set centre [pin_middle $lane y]
  set height [fence_height [dict get $cell_area $name] $east_width $density $row_height]
  dict set boxes $name [list $east_x0 [expr {$centre - $height / 2.0}] $core_right [expr {$centre + $height / 2.0}]]
}

set centre [pin_middle [top_pins {^ahb_}] y]
set height [fence_height [dict get $cell_area registers] $east_width $density $row_height]
dict set boxes registers [list $east_x0 [expr {$centre - $height / 2.0}] $core_right [expr {$centre + $height / 2.0}]]

# The queue's logic sits beside its RAMs, and grows above and below them when it needs more rows
set queue_width [expr {$ram_x - $halo - $east_x0}]
set height [expr {max($ram_top - $ram_bottom, [fence_height [dict get $cell_area snoop_queue] $queue_width $density $row_height])}]
set centre [expr {($ram_top + $ram_bottom) / 2.0}]
dict set boxes snoop_queue [list $east_x0 [expr {$centre - $height / 2.0}] [expr {$ram_x - $halo}] [expr {$centre + $height / 2.0}]]

# Fences. Boxes snap outward to the sites and rows. One that holds less than its cells over the density,
# or overlaps another, fails here rather than in the placer.
set made {}
dict for {name box} $boxes {
  lassign $box x0 y0 x1 y1
  set x0 [expr {floor($x0 / $site_width + 1e-6) * $site_width}]
  set x1 [expr {ceil($x1 / $site_width - 1e-6) * $site_width}]
  set y0 [expr {floor(($y0 - $core_bottom) / $row_height + 1e-6) * $row_height + $core_bottom}]
  set y1 [expr {ceil(($y1 - $core_bottom) / $row_height - 1e-6) * $row_height + $core_bottom}]
  set cells [dict get $cell_area $name]
  set area [expr {($x1 - $x0) * ($y1 - $y0)}]
  if {$cells > $density * $area + 1e-6} {
    utl::error FLW 955 [format "fence %s of %.0f um2 is too small for %.0f um2 of cells" $name $area $cells]
  }
  foreach {other other_box} $made {
    lassign $other_box ox0 oy0 ox1 oy1
    if {$x0 < $ox1 - 1e-6 && $x1 > $ox0 + 1e-6 && $y0 < $oy1 - 1e-6 && $y1 > $oy0 + 1e-6} {
      utl::error FLW 956 "fences $name and $other overlap"
    }
  }
  lappend made $name [list $x0 $y0 $x1 $y1]

  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst [dict get $units $name] {
    $group addInst $inst
  }
  puts [format "fence %-12s x %7.3f to %7.3f, y %7.3f to %7.3f, %4d cells, %3.0f%% full" $name $x0 $x1 $y0 $y1 \
    [llength [dict get $units $name]] [expr {100.0 * $cells / $area}]]
}
