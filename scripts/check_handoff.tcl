set sdc $::env(HANDOFF_SDC)
set report_file $::env(HANDOFF_REPORT)
set problems {}

# A hand-off SDC must read without the sign-off installation or any other file, so this session
# refuses every source.
proc source {args} {
    error "the constraints source [lindex $args end], which a hand-off SDC must not do"
}

# runs a step at top level and keeps what the timer printed; a Tcl error or any warning or error
# message fails the check
proc step {name script} {
    sta::redirect_string_begin
    set failed [catch {uplevel #0 $script} result]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    set messages [regexp -all -inline -line {^.*(?:Warning|Error|WARNING|ERROR).*$} $text]
    if {$failed} { lappend messages [expr {[string match Error* $result] ? $result : "Error: $result"}] }
    foreach message $messages { lappend ::problems "$name: [string trim $message]" }
    return $text
}

# libraries of the corner
step libraries { foreach view $::env(HANDOFF_LIBS) { read_liberty $view } }

# the hand-off netlist, its parasitics and constraints
step link {
    read_verilog $::env(HANDOFF_NETLIST)
    link_design rxbb
}
step parasitics { read_spef $::env(HANDOFF_SPEF) }
step constraints { read_sdc $sdc }
foreach name {at_mean_arrival mean_clock_arrival} {
    if {[llength [info commands $name]]} { lappend problems "constraints: $name is defined after read_sdc" }
}

# the first update is where the timer warns of what it can't time
set slacks [step update {
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
}]

set setup [step check_setup { check_setup -verbose }]

# check_setup's findings, each under the warning that lists them
set findings {}
set heading ""
foreach line [split $setup \n] {
    if {[regexp {^Warning: There (?:is|are) \d+ (.*?)\.?$} $line -> heading]} {
        dict set findings $heading {}
    } elseif {$heading ne "" && [regexp {^\s+(\S+)} $line -> item]} {
        dict lappend findings $heading $item
    } else {
        set heading ""
    }
}
set problems [lsearch -all -inline -not -glob $problems {check_setup: Warning: There *}]

# The asynchronous resets carry no input delay, since they are bounded by set_max_delay instead, so
# each one listed must start a bounded path. check_setup also counts the endpoints of such paths
# as unconstrained, and an endpoint passes when the timer finds a constrained path to it.
set untimed [split $::env(HANDOFF_UNTIMED_INPUTS)]
set bounded {}
set single 0
dict for {heading items} $findings {
    if {[regexp {^input ports? missing set_input_delay$} $heading]} {
        foreach port $items {
            if {$port ni $untimed} { lappend problems "check_setup: input $port has no set_input_delay" }
        }
    } elseif {[regexp {^unconstrained endpoints?$} $heading]} {
        foreach pin $items {
            set object [get_pins -quiet $pin]
            if {![llength $object]} { set object [get_ports -quiet $pin] }
            if {[llength $object] && [llength [find_timing_paths -to $object -path_delay max]]} {
                lappend bounded $pin
            } else {
                lappend problems "check_setup: endpoint $pin is unconstrained"
            }
        }
    } elseif {[regexp {^register/latch pins? with multiple clocks$} $heading]} {
        # check_setup also counts a clock that case analysis stops at the rate mux, so a pin fails
        # only where the timer itself finds more than one clock
        foreach pin $items {
            set object [get_pins -quiet $pin]
            if {[llength $object] != 1 || [llength [get_property $object clocks]] != 1} {
                lappend problems "check_setup: $pin is clocked by more than one clock"
            } else {
                incr single
            }
        }
    } elseif {[regexp {^unclocked register/latch pins?$} $heading]} {
        # only the instances that the make file names may have no clock
        set unclocked {}
        foreach pin $items {
            set known 0
            foreach pattern [split $::env(HANDOFF_UNCLOCKED)] {
                if {[string match $pattern $pin]} { set known 1 }
            }
            if {!$known} { lappend unclocked $pin }
        }
        if {[llength $unclocked]} {
            lappend problems "check_setup: [llength $unclocked] $heading ([lindex $unclocked 0] first)"
        }
    } else {
        lappend problems "check_setup: [llength $items] $heading ([lindex $items 0] first)"
    }
}
foreach port $untimed {
    if {![llength [get_ports -quiet $port]]} {
        lappend problems "untimed input $port is no port of the netlist"
    } elseif {![llength [find_timing_paths -from [get_ports $port] -path_delay max]]} {
        lappend problems "untimed input $port starts no constrained path"
    }
}

# the timing model of the same mode and corner, with an arc of each named clock to every port
# that matches its pattern
set model_lines {}
if {[info exists ::env(HANDOFF_MODEL)]} {
    step model { read_liberty $::env(HANDOFF_MODEL) }
    set cell [get_lib_cells -quiet */rxbb]
    if {[llength $cell] != 1} {
        lappend problems "model: [llength $cell] cells rxbb after reading $::env(HANDOFF_MODEL), where one is expected"
        set cell {}
    }
    set related {}
    if {[llength $cell]} {
        foreach arcs [$cell timing_arc_sets] {
            if {[$arcs from] eq "NULL"} continue
            dict lappend related [[$arcs to] name] [[$arcs from] name]
        }
    }
    foreach {pattern clock} $::env(HANDOFF_ARCS) {
        set ports {}
        if {[llength $cell]} {
            foreach port [get_lib_pins -quiet [get_full_name $cell]/$pattern] {
                if {![$port is_bus]} { lappend ports [get_name $port] }
            }
        }
        set lacking [lmap port $ports {
            expr {[dict exists $related $port] && $clock in [dict get $related $port] ? [continue] : $port}
        }]
        if {![llength $ports]} {
            lappend problems "model: no port matches $pattern"
        } elseif {[llength $lacking]} {
            lappend problems "model: [llength $lacking] of [llength $ports] ports $pattern have no arc from $clock ([lindex $lacking 0] first)"
        }
        lappend model_lines [format "  %-12s from %-9s %3d ports, %d without an arc" $pattern $clock [llength $ports] \
                                 [llength $lacking]]
    }
}

set report [open $report_file.part w]
puts $report "hand-off check of $sdc"
puts $report "netlist: $::env(HANDOFF_NETLIST)"
puts $report "parasitics: $::env(HANDOFF_SPEF)"
puts $report "libraries: [join $::env(HANDOFF_LIBS) {, }]"
if {[info exists ::env(HANDOFF_MODEL)]} {
    puts $report "model: $::env(HANDOFF_MODEL)"
    puts $report [join $model_lines \n]
}
puts $report "inputs bounded by set_max_delay alone: [join $untimed {, }]"
if {$single} {
    puts $report "clock pins that check_setup counts as clocked twice, with one clock left by case analysis: $single"
}
if {[llength $bounded]} {
    puts $report "endpoints that check_setup counts as unconstrained, timed by set_max_delay: [join $bounded {, }]"
}
puts $report [string trim $slacks]
foreach problem $problems { puts $report "problem: $problem" }
if {[llength $problems] && [regexp {Warning} $setup]} {
    puts $report "check_setup, first lines:"
    puts $report [join [lrange [split [string trim $setup] \n] 0 49] \n]
}
set verdict [expr {[llength $problems] ? "FAIL ([llength $problems] problems)" : "PASS"}]
puts $report "verdict hand-off [file tail $sdc]: $verdict"
close $report
file rename -force $report_file.part $report_file

if {[llength $problems]} {
    foreach problem [lrange $problems 0 19] { puts "problem: $problem" }
    if {[llength $problems] > 20} { puts "and [expr {[llength $problems] - 20}] more in $report_file" }
    exit 1
}
