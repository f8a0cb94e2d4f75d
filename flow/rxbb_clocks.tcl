set_thread_count 4

# one mode and one corner a session, on the extracted wires
foreach view $::env(CORNER_LIBS) { read_liberty $view }
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set block [ord::get_db_block]
set clock $::env(MODE_CLOCK)

# The sample domain is every clock pin behind the sample scan mux, through the tree's buffers and
# inverters and the clock gates. The rate mux's synchronizers ahead of the mux are not part of it.
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
}
set sinks {}
set queue [list [output_net [$block findInst u_smp_scan_mux.u_cell]]]
while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv|slgcp)_} $master]} {
            lappend queue [output_net $inst]
        } elseif {![string match sg13g2_antenna* $master]} {
            lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}

# the slice's own tree, from the clock tree path delays of its model at the slew on its clock pin,
# with the constraints' 5% derates
set file [open $::env(SLICE_LIB)]
set slice_lib [read $file]
close $file
proc quoted_list {text after} {
    set start [string first "(\"" $text [string first $after $text]]
    set end [string first "\")" $text $start]
    split [string range $text [expr {$start + 2}] [expr {$end - 1}]] ,
}
set tree_slews [quoted_list $slice_lib "lu_table_template(template_2)"]
proc tree_delay {type slew} {
    set values [quoted_list $::slice_lib "timing_type : $type;"]
    for {set i 1} {$i < [llength $::tree_slews] - 1 && [lindex $::tree_slews $i] < $slew} {incr i} {}
    set x0 [lindex $::tree_slews [expr {$i - 1}]]
    set x1 [lindex $::tree_slews $i]
    set y0 [lindex $values [expr {$i - 1}]]
    set y1 [lindex $values $i]
    expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

# late and early arrival of the rising edge at each sink, derates included, the slice's tree too
set groups {}
foreach name $sinks {
    set pin [get_pins $name]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    set master [[[$block findInst [file dirname $name]] getMaster] getName]
    if {$master eq "corr_slice"} {
        set slew [get_property $pin slew_max_rise]
        set late [expr {$late + 1.05 * [tree_delay max_clock_tree_path $slew]}]
        set early [expr {$early + 0.95 * [tree_delay min_clock_tree_path $slew]}]
        set group "slice [file dirname $name]"
    } elseif {[string match RM_IHPSG13_* $master]} {
        set group memories
    } else {
        set group "band registers"
    }
    dict lappend groups $group [list $late $early $name]
    dict lappend groups "sample domain" [list $late $early $name]
}

set report [open $::env(REPORT) w]
puts $report "$clock, $::env(CORNER) corner, from the clock port; late and early arrival in ns, derates included"
puts $report [format "%-18s %6s %8s %8s %8s  %s" group sinks "late max" "late min" "early min" "latest sink"]
foreach group [lsort [dict keys $groups]] {
    set entries [lsort -real -index 0 [dict get $groups $group]]
    set early [tcl::mathfunc::min {*}[lmap entry $entries { lindex $entry 1 }]]
    puts $report [format "%-18s %6d %8.3f %8.3f %8.3f  %s" $group [llength $entries] [lindex $entries end 0] \
        [lindex $entries 0 0] $early [lindex $entries end 2]]
}
set entries [lsort -real -index 0 [dict get $groups "sample domain"]]
set early [tcl::mathfunc::min {*}[lmap entry $entries { lindex $entry 1 }]]
puts $report [format "insertion %.3f ns, skew %.3f ns late to late, %.3f ns late to early" \
    [lindex $entries end 0] [expr {[lindex $entries end 0] - [lindex $entries 0 0]}] [expr {[lindex $entries end 0] - $early}]]
close $report
