# the sample domain is everything behind the scan mux that follows the rate mux
set mux_output [get_pins -of_objects [get_cells u_smp_scan_mux*] -filter "direction == output"]
if {[llength $mux_output] != 1} { error "expected one output of the sample scan mux, found [llength $mux_output]" }
set passed [get_property $mux_output clocks]
if {[llength $passed] != 1} {
    error "the sample scan mux passes [llength $passed] clocks in mode $mode, where one is expected"
}
set clock [lindex $passed 0]
set clock_name [get_name $clock]
set clock_port [join [lmap pin [get_property $clock sources] { get_full_name $pin }] {, }]
lassign [lmap edge [$clock waveform] { sta::time_sta_ui $edge }] rise_time fall_time

# A top without a tree has its clocks propagated all the same, so that the check fails rather than
# reads ideal clocks.
if {!$tree} { set_propagated_clock [all_clocks] }

set rising {}
foreach pin [all_registers -rise_clock $clock -clock_pins] { dict set rising [get_full_name $pin] 1 }
set falling {}
foreach pin [all_registers -fall_clock $clock -clock_pins] { dict set falling [get_full_name $pin] 1 }

# arrival at a pin of the source edge that triggers it, late side
proc source_edge_arrival {pin clock edge} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set wanted [expr {$edge eq "rise" ? "^" : "v"}]
    foreach line [split $text \n] {
        if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)} $line -> name mark \
                  rise_early rise_late fall_early fall_late]} continue
        if {$name ne $clock || $mark ne $wanted} continue
        set late [lsearch -all -inline -not -exact [list $rise_late $fall_late] ---]
        if {[llength $late] != 1} { error "[get_full_name $pin]: no single arrival of $clock in '$line'" }
        return [lindex $late 0]
    }
    error "[get_full_name $pin]: report_arrival shows no $edge of $clock:\n$text"
}

# Memory clock pins by group, with the number of macros that the design places. Every one must be
# a rising-edge sink of the tree, so that a macro that is renamed, taken off the tree or not read as
# a memory fails the check instead of dropping out of the figures.
set memory_groups [list "sample buffer" u_core.u_sample_buffer.* {A_CLK B_CLK} 4 \
                       "tap memory" u_core.u_tap_memory.* {A_CLK} 1]
foreach slice $slices {
    lappend memory_groups "$slice accumulator" $slice/u_accumulator.* {A_CLK B_CLK} 1
}
set sink_misses {}
set memory_pins {}
foreach {group pattern pin_names count} $memory_groups {
    foreach pin_name $pin_names {
        set pins [get_pins -quiet $pattern/$pin_name]
        if {[llength $pins] != $count} {
            lappend sink_misses "$group with [llength $pins] $pin_name pins for $count macros"
        }
        foreach pin $pins { dict set memory_pins [get_full_name $pin] $group }
    }
}

# sinks of the tree: registers, memories, and anything else, which fails
set sinks {}
set others {}
foreach pin [get_fanout -from $mux_output -endpoints_only -flat] {
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} {
        lappend others $name
        continue
    }
    set view [get_property [get_cells -of_objects $pin] liberty_cell]
    if {[dict exists $memory_pins $name] || [get_property $view is_memory]} {
        if {![dict exists $memory_pins $name]} {
            lappend sink_misses "memory outside the named groups at $name"
        }
        if {![dict exists $rising $name] || [dict exists $falling $name]} {
            lappend sink_misses "memory $name not clocked on the rising edge alone"
            continue
        }
        dict set sinks $name [list $pin rise memory]
        continue
    }
    if {[dict exists $rising $name] == [dict exists $falling $name]} {
        lappend others $name
        continue
    }
    if {[get_property $view is_sequential] && ![get_property $view is_clock_gate]} {
        dict set sinks $name [list $pin [expr {[dict exists $rising $name] ? "rise" : "fall"}] register]
    } else {
        lappend others $name
    }
}
dict for {name group} $memory_pins {
    if {![dict exists $sinks $name]} { lappend sink_misses "$group pin $name is no sink of the tree" }
}
if {[llength $others]} { lappend sink_misses "[llength $others] sinks neither register nor memory" }

proc sink_latencies {sinks clock rise_time fall_time} {
    set found {register {} memory {}}
    dict for {name sink} $sinks {
        lassign $sink pin edge kind
        set arrival [source_edge_arrival $pin $clock $edge]
        dict set found $kind $name [expr {$arrival - ($edge eq "rise" ? $rise_time : $fall_time)}]
    }
    return $found
}

# where the tree enters each slice
proc slice_entries {slices clock rise_time} {
    set entries {}
    foreach slice $slices {
        set times {}
        foreach pin [get_pins -of_objects [get_nets $slice/clk]] {
            if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} continue
            lappend times [source_edge_arrival $pin $clock rise]
        }
        dict set entries $slice [expr {[llength $times] ? [tcl::mathfunc::max {*}$times] - $rise_time : ""}]
    }
    return $entries
}

# The limits are judged on late arrivals with the derate of the constraints. The nominal figures,
# without it, follow for comparison.
set late [sink_latencies $sinks $clock_name $rise_time $fall_time]
set entries [slice_entries $slices $clock_name $rise_time]
unset_timing_derate
set nominal [dict merge {*}[dict values [sink_latencies $sinks $clock_name $rise_time $fall_time]]]
set latencies [dict get $late register]
set memories [dict get $late memory]

# latest, earliest and the spread of every sink, overall and by level
proc rank {latencies} {
    return [lsort -real -index 1 [lmap {name latency} $latencies { list $name $latency }]]
}
set ranked [rank [dict merge $latencies $memories]]
set levels {}
foreach entry $ranked {
    lassign $entry name latency
    set where [level $name]
    if {![dict exists $levels $where]} { dict set levels $where [list 0 0 $latency $name $latency $name] }
    lassign [dict get $levels $where] registers memory_count earliest earliest_pin latest latest_pin
    if {[dict exists $memories $name]} { incr memory_count } else { incr registers }
    dict set levels $where [list $registers $memory_count $earliest $earliest_pin $latency $name]
}

proc spread {ranked} {
    set earliest [lindex $ranked 0 1]
    set latest [lindex $ranked end 1]
    return [list $latest [expr {$latest - $earliest}]]
}

set insertion_limit $::env(FLAT_INSERTION_LIMIT)
set skew_limit $::env(FLAT_SKEW_LIMIT)
set misses $sink_misses
if {[dict size $latencies]} {
    lassign [lindex $ranked 0] earliest_pin earliest
    lassign [lindex $ranked end] latest_pin latest
    set skew [expr {$latest - $earliest}]
    if {$latest > $insertion_limit} { lappend misses "insertion [format %.3f $latest] ns" }
    if {$skew > $skew_limit} { lappend misses "skew [format %.3f $skew] ns" }
    lassign [spread [rank $latencies]] register_latest register_skew
    lassign [spread [rank $nominal]] nominal_latest nominal_skew
} else {
    lappend misses "no register behind the mux"
}
if {!$tree} { lappend misses "no clock tree in the top" }
if {$routed && [llength $lacking] + [llength $warnings]} { lappend misses "parasitics incomplete" }
set verdict [expr {[llength $misses] ? "FAIL ([join $misses {, }])" : "PASS"}]

set output [open $::env(FLAT_CLOCK_REPORT).part w]
puts $output "clock arrivals of mode $mode at the $corner corner"
puts $output "clock $clock_name from $clock_port through [get_full_name $mux_output]"
puts $output "arrivals: late, with the derates of $::env(FLAT_SDC)"
puts $output "top: $top_state"
puts $output "slice: $::env(FLAT_SLICE_NETLIST) with $::env(FLAT_SLICE_SPEF)"
puts $output "capacitance scale: $::env(FLAT_CAP_SCALE)"
puts $output "counted sinks: [dict size $latencies] flip-flops and latches, and [dict size $memories] memory clock\
    pins (A_CLK, B_CLK) at their rising edge"
puts $output ""
puts $output "summary"
if {[dict size $latencies]} {
    puts $output [format "%-10s %8.3f ns  %-60s limit %.1f ns" insertion $latest $latest_pin $insertion_limit]
    puts $output [format "%-10s %8.3f ns  %s" earliest $earliest $earliest_pin]
    puts $output [format "%-10s %8.3f ns  %-60s limit %.1f ns" skew $skew "" $skew_limit]
    puts $output [format "registers alone, without the memories: insertion %.3f ns, skew %.3f ns" \
                      $register_latest $register_skew]
    puts $output [format "nominal, without derates: insertion %.3f ns, skew %.3f ns" $nominal_latest $nominal_skew]
}
puts $output "verdict clock $mode $corner ($::env(FLAT_STAGE) top): $verdict"
puts $output ""

puts $output "by level (ns)"
puts $output [format "%-9s %9s %8s %8s %9s %8s %8s  %s" level registers memories entry earliest latest spread \
                  "latest sink"]
foreach where [list top {*}$slices] {
    if {![dict exists $levels $where]} {
        puts $output [format "%-9s %9d %8d" $where 0 0]
        continue
    }
    lassign [dict get $levels $where] registers memory_count earliest_level earliest_level_pin latest_level \
        latest_level_pin
    set entry -
    if {[dict exists $entries $where] && [dict get $entries $where] ne ""} {
        set entry [format %.3f [dict get $entries $where]]
    }
    puts $output [format "%-9s %9d %8d %8s %9.3f %8.3f %8.3f  %s" $where $registers $memory_count $entry \
                      $earliest_level $latest_level [expr {$latest_level - $earliest_level}] $latest_level_pin]
}
puts $output ""

puts $output "memory clock pins, rising edge, counted (ns)"
foreach name [lsort [dict keys [dict merge $memory_pins $memories]]] {
    set latency [format %8s -]
    if {[dict exists $memories $name]} { set latency [format %8.3f [dict get $memories $name]] }
    set group "no group"
    if {[dict exists $memory_pins $name]} { set group [dict get $memory_pins $name] }
    puts $output [format "%s  %-20s %s" $latency $group $name]
}
puts $output ""

puts $output "latest sinks (ns)"
foreach entry [lreverse [lrange $ranked end-9 end]] { puts $output [format "%8.3f  %s" {*}[lreverse $entry]] }
puts $output ""
puts $output "earliest sinks (ns)"
foreach entry [lrange $ranked 0 9] { puts $output [format "%8.3f  %s" {*}[lreverse $entry]] }
puts $output ""

if {[llength $sink_misses]} {
    puts $output "faults in the sink list"
    foreach line $sink_misses { puts $output "  $line" }
    puts $output ""
}
if {[llength $others]} {
    puts $output "other pins behind the mux, neither register nor memory"
    foreach name $others { puts $output "  $name" }
}
close $output
