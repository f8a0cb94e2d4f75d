set_thread_count 4

# a database without a netlist file of its own, or without parasitics, which are extracted as the
# flow does
if {[info exists ::env(FLAT_DB)]} {
    read_db $::env(FLAT_DB)
    write_verilog $::env(FLAT_DB_NETLIST)
    if {[info exists ::env(FLAT_DB_SPEF)]} {
        source $::env(FLAT_RC_FILE)
        extract_parasitics -ext_model_file $::env(FLAT_RCX_RULES)
        write_spef $::env(FLAT_DB_SPEF)
    }
    exit
}

source [file dirname [info script]]/flat_session.tcl

# worst path to each endpoint, by where it starts and ends
proc level {name} {
    if {[regexp {^(u_slice\d+)/} $name -> slice]} { return $slice }
    return top
}

proc path_class {start end} {
    set from [level [get_full_name $start]]
    set to [level [get_full_name $end]]
    if {$from eq "top" && $to eq "top"} { return top }
    if {$from eq $to} { return inside }
    return across
}

set classes {all inside across top}
set class_names {all "all" inside "inside slices" across "across slice pins" top "top only"}
set figures {}
set worst_paths {}
foreach side {max min} {
    set ends {}
    foreach path [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 \
                      -slack_max 1e6] {
        set end [get_property $path endpoint]
        set name [get_full_name $end]
        set slack [get_property $path slack]
        if {![dict exists $ends $name] || $slack < [lindex [dict get $ends $name] 0]} {
            set start [get_property $path startpoint]
            dict set ends $name [list $slack [path_class $start $end] [get_full_name $start]]
        }
    }
    foreach class $classes {
        dict set figures $side $class [list 0 0 {} 0.0]
    }
    dict for {name entry} $ends {
        lassign $entry slack class start
        foreach key [list all $class] {
            lassign [dict get $figures $side $key] count failing worst total
            incr count
            if {$slack < 0} {
                incr failing
                set total [expr {$total + $slack}]
            }
            if {$worst eq "" || $slack < $worst} { set worst $slack }
            dict set figures $side $key [list $count $failing $worst $total]
        }
    }
    set ranked [lsort -real -index 1 [lmap {name entry} $ends { list $name {*}$entry }]]
    dict set worst_paths $side [lrange $ranked 0 19]

    # the timer's own worst slack must agree with the endpoints found
    with_output_to_variable text { report_worst_slack -$side -digits 6 }
    if {![regexp {worst slack \S+ (\S+)} $text -> timer_worst]} { error "report_worst_slack gave '$text'" }
    set found_worst [lindex [dict get $figures $side all] 2]
    if {$found_worst eq "" || abs($timer_worst - $found_worst) > 1e-4} {
        error "worst $side slack $timer_worst from the timer against '$found_worst' from the endpoints"
    }
}

# what the top is, for both reports
if {$routed} {
    set top_state "$::env(FLAT_TOP_NETLIST) with $::env(FLAT_TOP_SPEF)"
} else {
    set top_state "$::env(FLAT_TOP_NETLIST) from the $::env(FLAT_STAGE) database, without wire parasitics"
    if {!$tree} { append top_state " or clock tree" }
    append top_state " (development figures)"
}

set report [open $::env(FLAT_REPORT).part w]
puts $report "flat timing of mode $mode at the $corner corner"
puts $report "top: $top_state"
puts $report "clocks: [expr {$tree ? "propagated" : "ideal"}]"
puts $report "slice: $::env(FLAT_SLICE_NETLIST) with $::env(FLAT_SLICE_SPEF) at [join $slices {, }]"
puts $report "constraints: $::env(FLAT_SDC)"
puts $report "libraries: [join $::env(FLAT_LIBS) {, }]"
puts $report "capacitance scale: $::env(FLAT_CAP_SCALE)"
if {$routed} {
    puts $report "drivers without full parasitics: [llength $lacking], and $unloaded that drive nothing"
} else {
    puts $report "drivers without full parasitics: $counted"
}
puts $report ""
puts $report "summary"
puts $report [format "%-6s %-18s %9s %8s %10s %10s" check paths endpoints failing "worst (ns)" "tns (ns)"]
set misses {}
foreach side {max min} check {setup hold} {
    foreach class $classes {
        lassign [dict get $figures $side $class] count failing worst total
        if {!$count} {
            puts $report [format "%-6s %-18s %9d %8s %10s %10s" $check [dict get $class_names $class] 0 - - -]
            continue
        }
        puts $report [format "%-6s %-18s %9d %8d %10.3f %10.3f" $check [dict get $class_names $class] $count \
                          $failing $worst $total]
    }
    lassign [dict get $figures $side all] count failing worst
    if {!$count} { lappend misses "no $check endpoints" }
    if {$failing} { lappend misses "$check wns [format %.3f $worst]" }
}
if {$routed && [llength $lacking]} { lappend misses "drivers without full parasitics ([llength $lacking])" }
if {$routed && [llength $warnings]} { lappend misses "warnings of the timer ([llength $warnings])" }
set verdict [expr {[llength $misses] ? "FAIL ([join $misses {, }])" : "PASS"}]
puts $report "verdict timing $mode $corner ($::env(FLAT_STAGE) top): $verdict"

puts $report ""
foreach side {max min} check {setup hold} {
    puts $report "worst $check endpoints"
    foreach entry [dict get $worst_paths $side] {
        lassign $entry name slack class start
        puts $report [format "%10.3f  %-7s %s  from  %s" $slack $class $name $start]
    }
    puts $report ""
}
if {[llength $warnings]} {
    puts $report "warnings of the timer at its first update"
    foreach line $warnings { puts $report "  $line" }
    puts $report ""
}
if {$routed && [llength $lacking]} {
    puts $report "drivers without full parasitics"
    foreach name [lrange $lacking 0 49] { puts $report "  $name" }
    puts $report ""
}
close $report

foreach side {max min} {
    report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 >> $::env(FLAT_REPORT).part
}

# clock arrivals in the same session
if {[info exists ::env(FLAT_CLOCK_REPORT)]} {
    source [file dirname [info script]]/clock_insertion.tcl
}

# the reports take their names only once the session is complete
file rename -force $::env(FLAT_REPORT).part $::env(FLAT_REPORT)
if {[info exists ::env(FLAT_CLOCK_REPORT)]} {
    file rename -force $::env(FLAT_CLOCK_REPORT).part $::env(FLAT_CLOCK_REPORT)
}
