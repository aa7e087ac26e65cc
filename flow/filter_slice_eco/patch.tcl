# Logic patch on a copy of the routed slice: new gates and registers, rewired inputs, dead gates swept,
# new cells placed with the rest held, and the touched nets routed again
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_0_start.odb 5_route.sdc
set_propagated_clock [all_clocks]
set db [ord::get_db]
set block [ord::get_db_block]
set reports $::env(SLICE_ECO_REPORTS)
source [file join [file dirname [info script]] route_until_clean.tcl]

remove_fillers
global_route -start_incremental

# Registers by name without escapes and cell suffix
proc register_key {name} {
  regsub {\$_\w+$} [string map {\\ {}} $name] {} key
  return $key
}

set registers [dict create]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set registers [register_key [$inst getName]] $inst
  }
}

set touched [dict create]
set created [dict create]

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 961 "[$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "eco_net_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 962 "the start database has no instance $name"
  }
  return $inst
}

# Net that carries a reference of the patch
proc reference_net {reference} {
  lassign $reference kind name pin
  switch $kind {
    gate {
      if {[dict exists $::substituted $name/$pin]} {
        return [reference_net [dict get $::substituted $name/$pin]]
      }
      return [output_net [find_inst $name] $pin]
    }
    original - macro - gate_clock {
      return [output_net [find_inst $name] $pin]
    }
    flop {
      if {![dict exists $::registers $name]} {
        utl::error FLW 963 "no register $name"
      }
      return [output_net [dict get $::registers $name] QN]
    }
    eco {
      return [dict get $::eco_nets $name]
    }
    port {
      # An input port's own net feeds only its port buffer, so new loads go behind the buffer
      set net [[$::block findBTerm $name] getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [output_net [[lindex $loads 0] getInst] Y]
      }
      return $net
    }
    default {
      utl::error FLW 964 "unknown reference $reference"
    }
  }
}

# Scan chain successor of a register: the SI pin or chain output gate that its QN feeds
proc chain_successor {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    set load [$iterm getInst]
    if {($pin eq "SI" && [string match SDF* [[$load getMaster] getName]])
        || ($pin eq "A" && [string match scan_out_gate_* [$load getName]])} {
      return $iterm
    }
  }
  return NULL
}

# Each patch is made on the netlist that the ones before it left, so they are applied in order. New
# registers' nets are numbered across the patches.
set register_count 0
foreach patch_file $::env(SLICE_ECO_PATCH) {
  source $patch_file
  set swept_nets {}

  # New gates and their output nets
  set eco_nets [dict create]
  foreach gate $eco_gates {
    lassign $gate name master output pins
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_$output]
    [$inst findITerm $output] connect $net
    dict set eco_nets $name $net
    dict set created $name $inst
  }

  # New registers, as the scan flops that the layout swaps every register for
  foreach register $eco_added_registers {
    lassign $register name master clock pins
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> size threshold]} {
      utl::error FLW 965 "new register $name is a $master, which has no scan twin"
    }
    set database_name [string map {[ \\[ ] \\]} $name]
    set inst [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$threshold] $database_name]
    [$inst findITerm QN] connect [odb::dbNet_create $block eco_register_$register_count]
    incr register_count
    dict set registers [register_key $name] $inst
    dict set created $database_name $inst
  }

  set substituted [dict create]
  foreach substitution $eco_substitutions {
    lassign $substitution name pin target
    dict set substituted $name/$pin $target
  }

  # Gate inputs
  foreach gate $eco_gates {
    lassign $gate name master output pins
    foreach connection $pins {
      lassign $connection pin reference
      [[dict get $created $name] findITerm $pin] connect [reference_net $reference]
    }
  }

  # Register inputs, clock and scan. A new register takes the clock net and scan enable of the existing
  # register whose name it shares most of, is placed beside it and follows it in its scan chain.
  foreach register $eco_added_registers {
    lassign $register name master clock pins
    set inst [dict get $registers [register_key $name]]
    foreach connection $pins {
      lassign $connection pin reference
      [$inst findITerm $pin] connect [reference_net $reference]
    }
    if {[lindex $clock 0] ne "port" || [lindex $clock 1] ne "clk"} {
      utl::error FLW 966 "new register $name is clocked by $clock, not by clk"
    }
    set key [register_key $name]
    set best ""
    set best_length -1
    dict for {other other_inst} $registers {
      if {[dict exists $created [$other_inst getName]]} continue
      set length 0
      while {$length < [string length $key] && [string index $key $length] eq [string index $other $length]} {
        incr length
      }
      if {$length > $best_length} {
        set best $other_inst
        set best_length $length
      }
    }
    [$inst findITerm CLK] connect [[$best findITerm CLK] getNet]
    [$inst findITerm SE] connect [[$best findITerm SE] getNet]
    set successor [chain_successor $best]
    [$inst findITerm SI] connect [output_net $best QN]
    if {$successor ne "NULL"} {
      $successor disconnect
      $successor connect [[$inst findITerm QN] getNet]
    }
    lassign [$best getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    touch [[$inst findITerm CLK] getNet]
    touch [[$inst findITerm SE] getNet]
    touch [[$best findITerm QN] getNet]
  }

  # Removed registers leave their chain closed behind them
  foreach name $eco_removed_registers {
    set inst [find_inst $name]
    set successor [chain_successor $inst]
    set scan_input [[$inst findITerm SI] getNet]
    if {$successor ne "NULL"} {
      $successor disconnect
      $successor connect $scan_input
      touch $scan_input
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend swept_nets [$net getName]
        touch $net
      }
    }
    odb::dbInst_destroy $inst
  }

  # Substitutions: the loads of a net of the database move to its new function
  foreach substitution $eco_substitutions {
    lassign $substitution name pin target
    set old_net [output_net [find_inst $name] $pin]
    set new_net [reference_net $target]
    if {[llength [$old_net getBTerms]] > 0} {
      utl::error FLW 967 "substitution at $name/$pin would move a port"
    }
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal] || [dict exists $created [[$iterm getInst] getName]]} continue
      $iterm disconnect
      $iterm connect $new_net
    }
    lappend swept_nets [$old_net getName]
    touch $old_net
    touch $new_net
  }

  # Changed inputs of registers, RAMs, clock gates and output ports
  foreach reconnection $eco_reconnections {
    lassign $reconnection kind name pin reference
    if {$kind eq "port"} {
      set driver ""
      foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        utl::error FLW 968 "output port $name has no port buffer to rewire"
      }
      set iterm [$driver findITerm A]
    } else {
      set iterm [[find_inst $name] findITerm $pin]
    }
    set old_net [$iterm getNet]
    set new_net [reference_net $reference]
    $iterm disconnect
    $iterm connect $new_net
    if {$old_net ne "NULL"} {
      lappend swept_nets [$old_net getName]
      touch $old_net
    }
    touch $new_net
  }

  # Dead gates: a gate whose output reaches nothing goes, and so, in turn, may its drivers
  set removed 0
  while {[llength $swept_nets] > 0} {
    set net [$block findNet [lindex $swept_nets end]]
    set swept_nets [lrange $swept_nets 0 end-1]
    if {$net eq "NULL"} continue
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} continue
    if {$driver ne ""} {
      set master [[$driver getMaster] getName]
      if {[regexp {^(SDF|ICG|fakeregfile|TAPCELL)} $master]} continue
      # A full or half adder stays while its other output is read
      set read 0
      foreach iterm [$driver getITerms] {
        set output [$iterm getNet]
        if {[$iterm isOutputSignal] && $output ne "NULL" && $output ne $net} {
          foreach other [$output getITerms] {
            if {![$other isOutputSignal]} {
              set read 1
            }
          }
          if {[llength [$output getBTerms]] > 0} {
            set read 1
          }
        }
      }
      if {$read} continue
      foreach iterm [$driver getITerms] {
        set input [$iterm getNet]
        if {$input ne "NULL" && ![$iterm isOutputSignal] && [$input getSigType] ni {POWER GROUND}} {
          lappend swept_nets [$input getName]
          touch $input
        }
      }
      dict unset created [$driver getName]
      odb::dbInst_destroy $driver
      incr removed
    }
    odb::dbNet_destroy $net
  }
  puts "ECO patch [file tail $patch_file]: [llength $eco_gates] gates and [llength $eco_added_registers] registers added,\
    [llength $eco_removed_registers] registers and $removed gates removed"
}

# The edit alone, for the proof against the changed RTL ahead of any layout work
if {[info exists ::env(SLICE_ECO_EDIT_ONLY)]} {
  write_db $::env(RESULTS_DIR)/$::env(SLICE_ECO_EDIT_DB)
  exit
}

# New cells start at the middle of what they connect to, then are legalized with every other cell held.
# A gate that feeds a register's data pin starts at that register: placed at the middle of its inputs,
# the slot id gates of run eco-r6 drove 18 fF of wire into their registers and missed by 64 ps.
set dbu [$block getDbUnitsPerMicron]
for {set pass 0} {$pass < 3} {incr pass} {
  dict for {name inst} $created {
    if {![string match eco_* $name]} continue
    set register ""
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {[[$load getMTerm] getName] eq "D" && [string match SDF* [[[$load getInst] getMaster] getName]]
            && [[$load getInst] getPlacementStatus] ne "NONE"} {
          set register [$load getInst]
        }
      }
    }
    if {$register ne ""} {
      lassign [$register getLocation] x y
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      continue
    }
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      if {[llength [$net getITerms]] > 24} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} continue
        lassign [$neighbour getLocation] neighbour_x neighbour_y
        incr x $neighbour_x
        incr y $neighbour_y
        incr count
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
      $inst setPlacementStatus PLACED
    }
  }
}
dict for {name inst} $created {
  if {[$inst getPlacementStatus] eq "NONE"} {
    utl::error FLW 969 "new cell $name connects to nothing placed"
  }
}

set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $created [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Every net of a new cell is routed again
dict for {name inst} $created {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      touch $net
    }
  }
}
set listing [open $reports/eco_cells.txt w]
dict for {name inst} $created {
  puts $listing "$name [[$inst getMaster] getName]"
}
close $listing

set rerouted 0
dict for {name flag} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "ECO patch: $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $reports/congestion_patch.rpt
route_until_clean $reports/patch_route_drc.rpt

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/5_eco_1_patch.odb
