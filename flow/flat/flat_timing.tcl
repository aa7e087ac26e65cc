set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set slice_out $::env(SLICE_SIGNOFF_OUT)
set top_out $::env(TOP_SIGNOFF_OUT)
set reports $::env(FLAT_REPORTS)
set slices {slice_0 slice_1 slice_2 slice_3}

file mkdir $reports
set facts [open $reports/facts.tsv w]
proc fact {args} { puts $::facts [join $args \t]; flush $::facts }
fact session $mode $corner

# Inputs
set netlists [list $slice_out/layout/final.v $top_out/layout/final.v]
set top_spef $top_out/parasitics/$corner.spef
set slice_spef $slice_out/parasitics/$corner.spef
foreach file [concat $::env(FLAT_LIBERTY) $netlists $top_spef $slice_spef $::env(FLAT_SDC)] {
    if {![file readable $file]} { error "missing input $file" }
    fact input $file [file size $file] [clock format [file mtime $file] -format %Y-%m-%dT%H:%M:%S]
}

# Libraries and netlists
suppress_msg 1212
foreach lib $::env(FLAT_LIBERTY) { read_liberty $lib }
foreach netlist $netlists { read_verilog $netlist }
link_design snoop_filter

foreach slice $slices {
    if {[get_property [get_cells $slice] ref_name] ne "filter_slice"} { error "$slice is not a filter_slice" }
}

# Parasitics, top and each slice instance
read_spef $top_spef
foreach slice $slices { read_spef -path $slice $slice_spef }

# Constraints
# The top's SDC measures the mean clock arrival over every register it can see, which here includes the
# slices' flops and every macro's read clock, so its reference pins differ from the top-only run.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Annotation and clocking
sta::redirect_file_begin $reports/annotation.rpt
report_parasitic_annotation -report_unannotated
sta::redirect_file_end
set annotation [read [set channel [open $reports/annotation.rpt]]]
close $channel
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} { error "no annotation summary" }

# Unread inputs, unread macro outputs and open adder outputs have no wire. Count only drivers with loads.
set loaded 0
foreach line [lrange [split $annotation \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    if {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
        if {$net eq ""} { error "cannot find the net of port $name" }
    } elseif {[get_pins -quiet $name] ne ""} {
        set net [get_nets -quiet -of_objects [get_pins $name]]
        if {$net eq ""} continue
    } else {
        error "cannot find unannotated driver $name"
    }
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
        [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads]} { incr loaded }
}
fact unannotated $loaded

# The RAM clock gates are held off in shift, so only flops count as unclocked
set unclocked 0
set stopped 0
foreach pin [all_registers -clock_pins] {
    if {[llength [get_property $pin clocks]]} continue
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeregfile_64x64"} { incr stopped } else { incr unclocked }
}
fact unclocked $unclocked
fact stopped $stopped

foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach {pin chosen} [array get ::clock_arrival::chosen $name,*] {
        fact reference $name [get_full_name $chosen] [get_property $chosen arrival_min_rise] [get_property $chosen arrival_max_rise]
    }
}
fact mean clk [format %.2f [mean_clock_arrival clk]]

# Path ends by level
proc level {pin} {
    if {[regexp {^(slice_\d+)/} [get_full_name $pin] -> slice]} { return $slice }
    return top
}

proc describe {end} {
    set start [get_property $end startpoint]
    set finish [get_property $end endpoint]
    list [format %.2f [get_property $end slack]] [get_full_name $start] [get_full_name $finish] [level $start] [level $finish]
}

proc worst {ends count} {
    set ranked [lsort -real -index 0 [lmap end $ends { list [get_property $end slack] $end }]]
    lmap item [lrange $ranked 0 [expr {$count - 1}]] { lindex $item 1 }
}

# A path end lives only until the next search, so report it at once
proc report_ends {file ends {append 0}} {
    if {$append} { sta::redirect_file_append_begin $file } else { sta::redirect_file_begin $file }
    sta::report_path_ends $ends
    sta::redirect_file_end
}

sta::set_report_path_format full_clock_expanded
sta::set_report_path_digits 2
sta::set_report_path_fields 0 1 0 1 1 1 0 0
sta::set_report_path_no_split 0

set boundary_pins [get_pins [lmap slice $slices { string cat $slice /* }]]
if {[llength $boundary_pins] == 0} { error "no slice boundary pins" }

foreach {check side} {setup max hold min} {
    set failing [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
    set failing [lmap end $failing { if {[get_property $end slack] >= 0} continue; set end }]
    fact check $check [format %.2f [worst_slack -$side]] [format %.2f [total_negative_slack -$side]] [llength $failing]

    set ends [worst [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1] 10]
    if {[llength $ends] == 0} { error "no $check paths" }
    report_ends $reports/$check.rpt $ends
    set rank 0
    foreach end $ends { fact worst $check [incr rank] {*}[describe $end] }

    # Paths through a slice pin start on one level and end on the other
    set ends [worst [find_timing_paths -path_delay $side -through $boundary_pins -group_path_count 10 -endpoint_path_count 1] 10]
    if {[llength $ends] == 0} { error "no $check paths across a slice boundary" }
    report_ends $reports/${check}_boundary.rpt $ends
    set rank 0
    foreach end $ends { fact boundary $check [incr rank] {*}[describe $end] }

    # A search with both -from and -to over a slice's registers crashed sta, so search to the slice's
    # registers and keep the paths that also start there. Five paths per endpoint cover the input
    # registers, whose worst paths come from the top.
    file delete $reports/${check}_inside.rpt
    foreach slice $slices {
        set finishes [lmap pin [all_registers -data_pins] { if {![string match $slice/* [get_full_name $pin]]} continue; set pin }]
        set ends [find_timing_paths -path_delay $side -to $finishes -group_path_count 100 -endpoint_path_count 5 -unique_paths_to_endpoint]
        set ends [worst [lmap end $ends { if {[level [get_property $end startpoint]] ne $slice} continue; set end }] 1]
        if {[llength $ends] == 0} { error "no $check paths inside $slice" }
        fact inside $check $slice {*}[describe [lindex $ends 0]]
        report_ends $reports/${check}_inside.rpt $ends 1
    }
}

# Clock arrival at the register and macro clock pins of clk, in the functional mode only
proc spread {group pins} {
    set times [lmap pin $pins {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq ""} { error "no clk arrival at [get_full_name $pin]" }
        expr {($early + $late) / 2.0}
    }]
    if {[llength $times] == 0} { error "no clock pins in group $group" }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    fact clock clk $group [llength $times] [format %.2f $low] [format %.2f $mean] [format %.2f $high] [format %.2f [expr {$high - $low}]]
}

if {$mode eq "func"} {
    set flops {}
    set macros {}
    foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] eq "fakeregfile_64x64"} { continue }
        dict lappend flops [level $pin] $pin
    }
    foreach cell [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64" *] {
        set owner [level $cell]
        dict lappend macros [expr {$owner eq "top" ? "top_macros" : "slice_macros"}] {*}[get_pins [get_full_name $cell]/rclk] [get_pins [get_full_name $cell]/wclk]
    }

    spread top_registers [dict get $flops top]
    foreach slice $slices { spread ${slice}_registers [dict get $flops $slice] }
    spread all_registers [concat {*}[dict values $flops]]
    spread slice_macros [dict get $macros slice_macros]
    spread top_macros [dict get $macros top_macros]
}

fact done
close $facts
puts "flat session $mode $corner finished"
