# Scan flops: every DFFHQN becomes the SDFH of its size and threshold
#
# The flow's own scan insertion fails on this platform, so the swap is done on the database. DFFHQN and
# SDFH both drive only QN from the same stored value, so the function keeps its polarity. The chains see
# the inversion instead: each flop shifts in the complement of the one before it. SE goes to scan_en here
# and SI stays open until the chains are stitched after global placement.

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> size threshold]} continue
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$threshold]
  if {$scan_master eq "NULL"} {
    utl::error FLW 921 "no SDFHx${size} for [$inst getName] ($master_name)"
  }

  set name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  [$flop findITerm CLK] connect $clock
  [$flop findITerm D] connect $data
  [$flop findITerm QN] connect $output
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}

# Every register must now be a scan flop; clock gates and the RAMs stay out of the chains
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|ASYNC|SDFL)} $master_name]} {
    utl::error FLW 922 "[$inst getName] ($master_name) has no scan twin"
  }
}
puts "scan swap: $swapped flops now SDFH"
