set label $::env(STAGES_LABEL)
set output $::env(STAGES_OUTPUT)

foreach view $::env(STAGES_LIBS) { read_liberty $view }
read_db $::env(STAGES_ODB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(STAGES_SPEF)] 1]
read_spef $::env(STAGES_SPEF)
source $::env(STAGES_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the database keeps brackets in instance names escaped
proc location {name} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} { error "$name is not in the layout" }
    set box [$inst getBBox]
    return [format "%7.1f %6.1f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# One report per path, read back line by line. Pin lines carry slew, delay and time, and an output
# pin's line also its fan-out and load, so the line before an output is the wire into that cell.
set pin_line {^\s*(?:(\d+)\s+([\d.]+)\s+)?[\d.]+\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)}
set fresh [expr {![file exists $output]}]
set file [open $output a]
if {$fresh} {
    puts $file "Written by scripts/path_stages.tcl from routed layouts with their extracted parasitics. Times in ns,"
    puts $file "places in um (cell centres), loads in fF. Each wire is the delay into the cell on its line."
    puts $file ""
}
foreach {name arguments} $::env(STAGES_PATHS) {
    set report [file rootname $output].$label.$name.rpt
    sta::redirect_file_begin $report
    report_checks -path_delay max -format full_clock_expanded -fields {input_pins cap slew fanout} -digits 4 \
        {*}$arguments
    sta::redirect_file_end
    set input [open $report]
    set lines [split [read $input] \n]
    close $input
    file delete $report

    set start ""
    set end ""
    foreach line $lines {
        regexp {^Startpoint: (\S+)} $line -> start
        regexp {^Endpoint: (\S+)} $line -> end
    }
    if {$start eq "" || $end eq ""} { error "no path for $name ($arguments)" }

    set part launch
    set wire 0.0
    set stages {}
    set edge ""
    foreach line $lines {
        if {[regexp {data arrival time} $line]} { set part capture }
        if {$part eq "capture" && $edge eq ""} {
            regexp {^\s*[\d.]+\s+([\d.]+)\s+clock \S+ \((?:rise|fall) edge\)} $line -> edge
        }
        foreach {key pattern} {uncertainty {clock uncertainty} reconvergence {clock reconvergence pessimism}
                setup {library setup time} slack {slack \(}} {
            if {[regexp "^\\s*(-?\[\\d.\]+)\\s+.*$pattern" $line -> value]} { set figure($key) $value }
        }
        if {![regexp $pin_line $line -> fanout load delay time pin cell]} { continue }

        if {$part eq "capture"} {
            if {$pin eq "$end/CLK" || $pin eq "$end/GATE_N"} { set capture [expr {$time - $edge}] }
        } elseif {$pin eq "$start/CLK"} {
            set launch $time
        } elseif {![info exists launch]} {
            continue
        } elseif {[file dirname $pin] eq $end} {
            set arrival $time
            set last_wire $delay
        } elseif {$fanout eq ""} {
            set wire $delay
        } else {
            set instance [file dirname $pin]
            lappend stages [format "  %-52s %-22s %s %6.3f %6.3f %7.3f %7.1f" $instance $cell \
                [location $instance] $wire $delay $time [expr {$load * 1000}]]
            set wire 0.0
        }
    }

    puts $file "$label $name: $start to $end"
    puts $file [format "  launch latency %.3f" $launch]
    puts $file [format "  %-52s %-22s %7s %6s %6s %6s %7s %7s" cell type x y wire delay arrival load]
    puts $file [join $stages \n]
    puts $file [format "  %-52s %-22s %s %6.3f %6s %7.3f" $end endpoint [location $end] $last_wire "" $arrival]
    puts $file [format "  capture latency %.3f, uncertainty %s, reconvergence %s, setup %s, slack %s" \
        $capture $figure(uncertainty) $figure(reconvergence) $figure(setup) $figure(slack)]
    puts $file ""
    unset launch
}
close $file
