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

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set routed [expr {$::env(FLAT_TOP_SPEF) ne ""}]
set tree $::env(FLAT_TOP_TREE)
set work $::env(FLAT_WORK)
file mkdir $work

# libraries of the corner
foreach view $::env(FLAT_LIBS) { read_liberty $view }

# both levels, linked flat
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_SLICE_NETLIST)
link_design rxbb

set slices [lsort [lmap cell [get_cells -quiet u_slice*] { get_full_name $cell }]]
if {$slices ne {u_slice0 u_slice1 u_slice2 u_slice3}} {
    error "expected the instances u_slice0 to u_slice3, found '$slices'"
}
foreach slice $slices {
    set cell [get_cells $slice]
    if {[get_property $cell ref_name] ne "corr_slice" || ![get_property $cell is_hierarchical]
            || ![llength [get_cells -quiet $slice/*]]} {
        error "$slice is not linked to the slice's netlist"
    }
}

# The kit's extraction rules are nominal. Each level's file is read through a copy whose capacitance
# unit carries the corner's scale, because read_spef has no scale of its own.
proc scaled_spef {source} {
    set target $::work/[file tail [file dirname $source]]_[file tail $source]
    set input [open $source]
    set output [open $target w]
    set found 0
    while {[gets $input line] >= 0} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)\s*$} $line -> value unit]} {
            puts $output "*C_UNIT [expr {$value * $::env(FLAT_CAP_SCALE)}] $unit"
            fcopy $input $output
            set found 1
            break
        }
        if {[string match {\*D_NET*} $line]} break
        puts $output $line
    }
    close $input
    close $output
    if {!$found} { error "$source has no *C_UNIT line ahead of its nets" }
    return $target
}

# parasitics of both levels, the slice's once for each instance
if {$routed} {
    set top_spef [scaled_spef $::env(FLAT_TOP_SPEF)]
    read_spef $top_spef
}
set slice_spef [scaled_spef $::env(FLAT_SLICE_SPEF)]
foreach slice $slices { read_spef -path $slice $slice_spef }

# drivers that lack parasitics, leaving out outputs that drive nothing, such as the memories'
# unused read ports; a top without wires lacks them everywhere and is only counted
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set lacking {}
set unloaded 0
set counted 0
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count]} {
        incr counted $count
        continue
    }
    set name [string trim $line]
    if {$name eq "" || !$routed} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} { set pin [get_ports -quiet $name] }
    if {[llength $pin] != 1} { error "report_parasitic_annotation named '$name', which is no single pin" }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net] || ![llength [get_pins -quiet -of_objects $net -filter "direction != output"]]} {
        incr unloaded
    } else {
        lappend lacking $name
    }
}
if {![regexp {Found \d+ unannotated drivers} $annotation] || ($routed && $counted != [llength $lacking] + $unloaded)} {
    error "report_parasitic_annotation gave no list that matches its counts:\n$annotation"
}

# constraints of the mode; behind a tree the port budgets follow it
set ::clock_tree_built $tree
read_sdc $::env(FLAT_SDC)
if {$tree} { set_propagated_clock [all_clocks] }

# loads that the constraints set on the ports are timed only once the wires are read again
if {$routed} { read_spef $top_spef }

# The timer warns at its first update after a read, and that is where wires that fail to join a
# driver to its loads across a slice pin show, which the annotation count misses.
with_output_to_variable update { report_worst_slack -max }
puts -nonewline $update
set warnings [regexp -all -inline -line {^\[WARNING.*$} $update]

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
