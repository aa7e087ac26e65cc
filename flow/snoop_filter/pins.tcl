# Signal pins
#
# Each core's group sits on its own edge over the middle of its quarter of the strip, cores 0-3 on the
# north edge and 4-7 on the south edge, west to east. Everything else is on the east edge, ordered north
# to south so that each group faces the logic it feeds: result lanes 0 and 1 by the northern slices, the
# register port, the system snoop port beside the snoop queue RAMs, the clocks, resets and scan, and
# result lanes 2 and 3 by the southern slices.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_top [expr {[$die yMax] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set core [$block getCoreArea]
set strip_west [expr {[$core xMin] / double($dbu)}]
set slice_master [[ord::get_db] findMaster filter_slice]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set strip_east [expr {$::env(TOP_WEST_MARGIN) + 2 * $slice_width + $::env(TOP_CHANNEL)}]

proc bus {name} {
  set bits [lmap bterm [[ord::get_db_block] getBTerms] {
    set bit [$bterm getName]
    if {![regexp "^${name}\\\[(\\d+)\\\]\$" $bit -> index]} continue
    list $index $bit
  }]
  lmap pair [lsort -integer -index 0 $bits] {lindex $pair 1}
}

proc lane {index} {
  set data [bus result_data]
  concat "result_valid\[$index\]" [lrange $data [expr {48 * $index}] [expr {48 * $index + 47}]] \
    "result_ready\[$index\]"
}

# A group of pins centred on one point of an edge, a fixed number of tracks apart
proc place_group {pins edge centre pitch} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_top [expr {[$die yMax] / double($dbu)}]
  set die_bottom [expr {[$die yMin] / double($dbu)}]
  set die_right [expr {[$die xMax] / double($dbu)}]
  set start [expr {$centre - ([llength $pins] - 1) * $pitch / 2.0}]
  set position $start
  foreach pin $pins {
    switch $edge {
      north {place_pin -pin_name $pin -layer M5 -location [list $position [expr {$die_top - 0.096}]] \
               -pin_size {0.024 0.192} -force_to_die_boundary}
      south {place_pin -pin_name $pin -layer M5 -location [list $position [expr {$die_bottom + 0.096}]] \
               -pin_size {0.024 0.192} -force_to_die_boundary}
      east  {place_pin -pin_name $pin -layer M4 -location [list [expr {$die_right - 0.096}] $position] \
               -pin_size {0.192 0.024} -force_to_die_boundary}
    }
    set position [expr {$position + $pitch}]
  }
  return [list $start [expr {$position - $pitch}]]
}

# Core ports, four M5 tracks apart
set placed {}
set quarter [expr {($strip_east - $strip_west) / 4.0}]
for {set core_index 0} {$core_index < 8} {incr core_index} {
  set prefix core$core_index
  set pins [concat ${prefix}_req_valid [bus ${prefix}_req_data] ${prefix}_req_ready \
    ${prefix}_snp_valid [bus ${prefix}_snp_data] ${prefix}_snp_ready]
  set edge [expr {$core_index < 4 ? "north" : "south"}]
  set centre [expr {$strip_west + ($core_index % 4 + 0.5) * $quarter}]
  place_group $pins $edge $centre 0.192
  lappend placed {*}$pins
}

# Each slice's scan pins sit on its own edge over the slice's scan pins, so that its chains reach it
# without crossing the die. From the east edge, a scan input's wire to slice 0 took 270 ps at SS.
set occupied {}
for {set core_index 0} {$core_index < 8} {incr core_index} {
  set edge [expr {$core_index < 4 ? "north" : "south"}]
  set bits [llength [concat [bus core${core_index}_req_data] [bus core${core_index}_snp_data]]]
  set centre [expr {$strip_west + ($core_index % 4 + 0.5) * $quarter}]
  set half [expr {($bits + 3) * 0.192 / 2.0}]
  lappend occupied $edge [expr {$centre - $half}] [expr {$centre + $half}]
}
proc master_pin_x {master name} {
  set box [lindex [[$master findMTerm $name] getMPins] 0]
  set box [lindex [$box getGeometry] 0]
  expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}
}
for {set slice 0} {$slice < 4} {incr slice} {
  set edge [expr {$slice < 2 ? "north" : "south"}]
  set slice_x [expr {$::env(TOP_WEST_MARGIN) + ($slice % 2) * ($slice_width + $::env(TOP_CHANNEL))}]
  set pins {}
  foreach kind {scan_in scan_out} {
    for {set chain 0} {$chain < 4} {incr chain} {
      lappend pins "$kind\[[expr {4 * $slice + $chain}]\]"
    }
  }
  set centre [expr {$slice_x + ([master_pin_x $slice_master {scan_in[0]}] + \
    [master_pin_x $slice_master {scan_out[3]}]) / 2.0}]
  lassign [place_group $pins $edge $centre 0.192] first last
  foreach {other low high} $occupied {
    if {$other eq $edge && $first < $high + 0.192 && $last > $low - 0.192} {
      utl::error FLW 963 "slice $slice's scan pins overlap a core port's pins on the $edge edge"
    }
  }
  lappend placed {*}$pins
}

# East edge, six M4 tracks apart, from north to south. The centres are fractions of the die height.
set east_groups [list \
  0.895 [lane 0] \
  0.825 [lane 1] \
  0.715 [concat ahb_hsel [bus ahb_haddr] [bus ahb_htrans] ahb_hwrite [bus ahb_hsize] [bus ahb_hwdata] \
           ahb_hready ahb_hreadyout ahb_hresp [bus ahb_hrdata]] \
  0.625 {fabric_clk fabric_rst_n} \
  0.555 [concat sys_snp_valid [bus sys_snp_data] sys_snp_ready] \
  0.500 {clk rst_n} \
  0.425 [concat scan_en test_mode [lrange [bus scan_in] 16 end] [lrange [bus scan_out] 16 end]] \
  0.175 [lane 2] \
  0.105 [lane 3]]
set height [expr {$die_top - $die_bottom}]
set last_bottom $die_top
foreach {fraction pins} $east_groups {
  # Placed from south to north within a group, so reverse it to keep the listed order from the north
  lassign [place_group [lreverse $pins] east [expr {$die_bottom + $fraction * $height}] 0.288] bottom top
  lappend placed {*}$pins
  if {$top >= $last_bottom} {
    utl::error FLW 961 "east pin group starting [lindex $pins 0] overlaps the group north of it"
  }
  set last_bottom $bottom
}

# Every signal pin placed exactly once
set signals [lmap bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  $bterm getName
}]
if {[lsort $placed] ne [lsort $signals]} {
  utl::error FLW 962 "the pin plan places [llength $placed] pins, the top has [llength $signals]"
}
