# Top synthesis with every module kept for counting: gatesyn tools/top_units.tcl SDC NETLIST RTL...
# The cells are optimised across module borders as in the flat run and then grouped back into their
# modules, so each cell's name starts with the path of the instance that holds it.
lassign $argv sdc netlist
set argv [list snoop_filter $sdc $netlist {*}[lrange $argv 2 end]]

# synth.tcl asks for 4 threads. This run takes UNIT_THREADS instead, because the netlist does not depend
# on the thread count.
rename set_thread_count tool_set_thread_count
proc set_thread_count {count} {
  tool_set_thread_count $::env(UNIT_THREADS)
}

set_keep_hierarchy -all -across
source [file join [file dirname [info script]] synth.tcl]

report_cell_usage > [file rootname $netlist].units.txt
