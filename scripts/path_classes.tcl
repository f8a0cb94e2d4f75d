set_thread_count 4

source [file dirname [info script]]/flat_session.tcl

if {[llength $lacking]} {
    error "[llength $lacking] drivers with loads have no parasitics, such as [lrange $lacking 0 4]"
}
if {$routed && [llength $warnings]} { error "the timer warned at its first update:\n[join $warnings \n]" }

# objects that the classes are built from
proc needed {what objects} {
    if {![llength $objects]} { error "no $what in mode $::mode" }
    return $objects
}

set clocks [needed clocks [get_clocks -quiet -filter "is_virtual == 0" *]]
set clock_names [lmap clock $clocks { get_name $clock }]
set absent {}
foreach name $::env(PATH_CLASSES_CLOCKS) {
    if {$name ni $clock_names} { lappend absent $name }
}
set inputs [needed "input ports" [all_inputs]]
set outputs [needed "output ports" [all_outputs]]
set slice_inputs [needed "slice inputs" [get_pins -quiet [lmap slice $slices { string cat $slice /* }] -filter "direction == input"]]
set slice_outputs [needed "slice outputs" [get_pins -quiet [lmap slice $slices { string cat $slice /* }] -filter "direction == output"]]
set async_pins [needed "asynchronous set or clear pins" [all_registers -async_pins]]
set gates [needed "clock gates" [get_cells -hierarchical -filter "is_clock_gate == 1"]]
set gate_inputs [needed "clock gate enables" [get_pins -of_objects $gates -filter "direction == input && is_clock == 0"]]

# Launch points by their clock, registers and memories alike. Where two clocks reach one pin, a
# path of either could be the worst to an endpoint and hide the other, so that is refused.
set all_launch [needed "register clock pins" [all_registers -clock_pins]]
set launch {}
foreach pin $all_launch {
    set reaching [get_property $pin clocks]
    if {[llength $reaching] > 1} {
        error "[get_full_name $pin] is reached by [lmap clock $reaching { get_name $clock }], whose paths can't be told apart"
    }
    foreach clock $reaching { dict lappend launch [get_name $clock] $pin }
}

# what each endpoint is
set end_kind {}
foreach pin $async_pins { dict set end_kind [get_full_name $pin] async }
foreach pin $gate_inputs { dict set end_kind [get_full_name $pin] gate }
foreach port $outputs { dict set end_kind [get_full_name $port] output }
foreach pin [all_registers -data_pins] {
    set name [get_full_name $pin]
    if {![dict exists $end_kind $name]} { dict set end_kind $name data }
}

# Checks that the timer infers where a signal gates a clock on an ordinary cell have a group of
# their own. A timer may know that group only while it has paths, and it takes every group for a
# name that it doesn't know, so an unknown name is skipped.
foreach side {max min} {
    set found [with_output_to_variable text [list find_timing_paths -path_group **clock_gating_default** \
                                                 -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 -slack_max 1e6]]
    if {[regexp {unknown path group} $text]} continue
    foreach path $found {
        set pin [get_property $path endpoint]
        dict set end_kind [get_full_name $pin] gate
        lappend gate_inputs $pin
    }
}

# Worst path of one class: every endpoint's worst path within the query, kept by the kind of its
# endpoint. Path objects expire at the next query, so their pins are kept instead.
proc class_worst {side kinds args} {
    set paths [with_output_to_variable text [list find_timing_paths -path_delay $side -group_path_count 10000000 \
                                                 -endpoint_path_count 1 -slack_max 1e6 {*}$args]]
    if {[regexp -line {^\[WARNING.*$} $text warning]} { error "class query warned: $warning" }
    set count 0
    set failing 0
    set worst {}
    foreach path $paths {
        set name [get_full_name [get_property $path endpoint]]
        set kind [expr {[dict exists $::end_kind $name] ? [dict get $::end_kind $name] : "loose"}]
        if {$kind ni $kinds} continue
        set slack [get_property $path slack]
        incr count
        if {$slack < 0} { incr failing }
        if {![llength $worst] || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_property $path startpoint] [get_property $path endpoint]]
        }
    }
    return [list $count $failing {*}$worst]
}

# the classes
set labels {
    crossing "registers between clocks" inputs "inputs to registers" outputs "registers to outputs"
    feedthrough "inputs to outputs" into_slices "top to slices" out_of_slices "slices to top"
    recovery "recovery and removal" gating "clock gating" loose "ends without a check"
}
set classes {}
foreach name [lsort -unique [concat $::env(PATH_CLASSES_CLOCKS) $clock_names]] {
    dict set labels $name "registers $name"
    lappend classes $name
}
lappend classes crossing inputs outputs feedthrough into_slices out_of_slices recovery gating loose

set results {}
foreach side {max min} {
    foreach name $clock_names {
        if {[dict exists $launch $name]} {
            dict set results $name $side [class_worst $side data -from [dict get $launch $name] -to [get_clocks $name]]
        }
    }

    # crossings, one pair of clocks at a time
    set count 0
    set failing 0
    set worst {}
    foreach from $clock_names {
        if {![dict exists $launch $from]} continue
        foreach to $clock_names {
            if {$from eq $to} continue
            lassign [class_worst $side data -from [dict get $launch $from] -to [get_clocks $to]] \
                pair_count pair_failing pair_slack pair_start pair_end
            incr count $pair_count
            incr failing $pair_failing
            if {$pair_count && (![llength $worst] || $pair_slack < [lindex $worst 0])} {
                set worst [list $pair_slack $pair_start $pair_end]
            }
        }
    }
    dict set results crossing $side [list $count $failing {*}$worst]

    dict set results inputs $side [class_worst $side data -from $inputs]
    dict set results outputs $side [class_worst $side output -from $all_launch -to $outputs]
    dict set results feedthrough $side [class_worst $side output -from $inputs -to $outputs]
    dict set results into_slices $side [class_worst $side {data gate output} -through $slice_inputs]
    dict set results out_of_slices $side [class_worst $side {data gate output} -through $slice_outputs]
    dict set results recovery $side [class_worst $side async -to $async_pins]
    dict set results gating $side [class_worst $side gate -to $gate_inputs]

    # A delay limit from a port also ends at pins without a check of their own, such as an antenna
    # diode or a gate that case analysis cuts off. They are kept apart from the registers.
    dict set results loose $side [class_worst $side loose]

    # the classes between them hold every endpoint, so the worst of all must be the timer's
    with_output_to_variable text [list report_worst_slack -$side -digits 6]
    if {![regexp {worst slack \S+ (\S+)} $text -> timer_worst]} { error "report_worst_slack gave '$text'" }
    set worst_of_classes {}
    foreach name [concat $clock_names crossing inputs outputs feedthrough recovery gating loose] {
        if {![dict exists $results $name $side]} continue
        lassign [dict get $results $name $side] count failing slack
        if {$count && ($worst_of_classes eq "" || $slack < $worst_of_classes)} { set worst_of_classes $slack }
    }
    if {$worst_of_classes eq "" || abs($timer_worst - $worst_of_classes) > 1e-4} {
        error "worst $side slack $timer_worst from the timer against '$worst_of_classes' from the classes"
    }
}

# table rows, kept apart for the summary
set rows [open $::env(PATH_CLASSES_ROWS).part w]
set row_format "%-7s %-6s %-26s %10s %10s  %s"
puts $rows [format $row_format mode corner class "setup (ns)" "hold (ns)" "worst setup path | worst hold path"]
foreach name $classes {
    set figures {}
    set texts {}
    foreach side {max min} {
        if {[dict exists $results $name $side] && [lindex [dict get $results $name $side] 0]} {
            lassign [dict get $results $name $side] count failing slack start end
            lappend figures [format %.3f $slack]
            lappend texts "[get_full_name $start] -> [get_full_name $end]"
        } else {
            lappend figures "no path"
            lappend texts -
        }
    }
    puts $rows [format $row_format $mode $corner [dict get $labels $name] {*}$figures [join $texts " | "]]
}
close $rows

# the report, with the worst path of each class in full
if {$routed} {
    set top_state "$::env(FLAT_TOP_NETLIST) with $::env(FLAT_TOP_SPEF)"
} else {
    set top_state "$::env(FLAT_TOP_NETLIST) from the $::env(FLAT_STAGE) database, without wire parasitics"
}
set report [open $::env(PATH_CLASSES_REPORT).part w]
puts $report "worst path of each class, mode $mode at the $corner corner"
puts $report "top: $top_state"
puts $report "clocks: [expr {$tree ? "propagated" : "ideal"}], [join [lmap clock $clocks {
    format "%s %.3f ns%s" [get_name $clock] [get_property $clock period] [expr {[get_property $clock is_generated] ? " generated" : ""}]
}] {, }]"
if {[llength $absent]} { puts $report "not defined in this mode: [join $absent {, }]" }
puts $report "slice: $::env(FLAT_SLICE_NETLIST) with $::env(FLAT_SLICE_SPEF) at [join $slices {, }]"
puts $report "constraints: $::env(FLAT_SDC)"
puts $report "libraries: [join $::env(FLAT_LIBS) {, }]"
puts $report "capacitance scale: $::env(FLAT_CAP_SCALE)"
puts $report "drivers without parasitics: $counted, [expr {$routed ? "none with loads" : "as the top has no wires"}]"
puts $report ""
set count_format "%-26s %-6s %9s %8s %10s"
puts $report [format $count_format class check endpoints failing "worst (ns)"]
foreach name $classes {
    foreach side {max min} check {setup hold} {
        if {$name eq "recovery"} { set check [dict get {max recovery min removal} $side] }
        if {[dict exists $results $name $side] && [lindex [dict get $results $name $side] 0]} {
            lassign [dict get $results $name $side] count failing slack
            puts $report [format $count_format [dict get $labels $name] $check $count $failing [format %.3f $slack]]
        } else {
            puts $report [format $count_format [dict get $labels $name] $check 0 - "no path"]
        }
    }
}
puts $report ""
close $report

foreach name $classes {
    foreach side {max min} check {setup hold} {
        if {![dict exists $results $name $side] || ![lindex [dict get $results $name $side] 0]} continue
        if {$name eq "recovery"} { set check [dict get {max recovery min removal} $side] }
        lassign [dict get $results $name $side] count failing slack start end
        if {![get_property $start is_port]} { set start [get_cells -of_objects $start] }
        set through {}
        if {$name eq "into_slices"} { set through [list -through $slice_inputs] }
        if {$name eq "out_of_slices"} { set through [list -through $slice_outputs] }
        with_output_to_variable text [list report_checks -path_delay $side -from $start {*}$through -to $end \
                                          -format full_clock_expanded -fields {slew cap fanout} -digits 3]
        if {![regexp -line {^\s*(-?[\d.]+)\s+slack \(} $text -> shown] || abs($shown - $slack) > 0.0015} {
            error "report_checks shows another path than the worst of [dict get $labels $name] at $check:\n$text"
        }
        set report [open $::env(PATH_CLASSES_REPORT).part a]
        puts $report "[dict get $labels $name], worst $check path"
        puts $report $text
        close $report
    }
}

# classes that the design has in this mode
set missing {}
foreach side {max min} check {setup hold} {
    foreach name $::env(PATH_CLASSES_[string toupper $check]) {
        if {$name ni $classes} { error "required class '$name' is none of $classes" }
        if {![dict exists $results $name $side] || ![lindex [dict get $results $name $side] 0]} {
            lappend missing "$check of [dict get $labels $name]"
        }
    }
}
if {[llength $missing]} { error "no path in mode $mode at the $corner corner for [join $missing {, }]" }

# the files take their names only once the session is complete
file rename -force $::env(PATH_CLASSES_ROWS).part $::env(PATH_CLASSES_ROWS)
file rename -force $::env(PATH_CLASSES_REPORT).part $::env(PATH_CLASSES_REPORT)
