# Power of one final database at one corner, with the flow's constraints and propagated clocks
set corner $::env(POWER_CORNER)
set process [dict get {slow SS fast FF} $corner]
set root [file normalize [file dirname [info script]]/..]
set level $::env(POWER_LEVEL)
file mkdir [file dirname $::env(POWER_ROW)]

# Libraries of the corner, with the slice's timing view at the top
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach lib [glob $lib_dir/asap7sc7p5t_*_${vt}_${process}_nldm_*.lib*] {
    # The kit also ships a later SIMPLE RVT FF library, which the flow and sign-off don't read
    if {[string match *_250407.lib* $lib]} {
      continue
    }
    read_liberty $lib
  }
}
read_liberty $lib_dir/fakeregfile_64x64.lib
if {$level eq "snoop_filter"} {
  read_liberty $::env(POWER_SLICE_VIEWS)/filter_slice_$corner.lib
}

read_db $::env(POWER_DB)
read_spef $::env(POWER_SPEF)

# The flow's constraints, as its clock tree and repair stages read them
set ::clock_tree_built 1
set ::env(SLICE_CONSTRAINTS) $root/constraints/filter_slice
set ::env(TOP_CONSTRAINTS) $root/constraints/snoop_filter
read_sdc $root/flow/$level/flow.sdc
set_propagated_clock [all_clocks]

with_output_to_variable text {report_power -digits 6}
set report [open $::env(POWER_REPORT) w]
puts $report $text
close $report

# Row of the table in mW: internal, switching, leakage, macros and total
set number {\s+([-+.e\d]+)}
if {![regexp -line "^Total$number$number$number$number" $text -> internal switching leakage total]} {
  error "no Total row in the power report of $::env(POWER_DB)"
}
if {![regexp -line "^Macro$number$number$number$number" $text -> macro_internal macro_switching macro_leakage macros]} {
  error "no Macro row in the power report of $::env(POWER_DB)"
}
set values [lmap value [list $internal $switching $leakage $macros $total] { format %.2f [expr {$value * 1e3}] }]
set row [open $::env(POWER_ROW) w]
puts $row [join [list $::env(POWER_DESIGN) $process {*}$values] \t]
close $row
