set_thread_count 4
source $::env(PNR_HOOKS)

foreach view $::env(LEFS) { read_lef $view }
foreach view $::env(LIBS) { read_liberty $view }

if {[file extension $::env(STAGE_IN)] eq ".odb"} {
    read_db $::env(STAGE_IN)
} else {
    read_verilog $::env(STAGE_IN)
    link_design $::env(DESIGN)
}

# a constraint with a name that matches nothing stops the run, where the timer would only warn
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    if {[info commands strict_$query] eq ""} {
        rename $query strict_$query
        proc $query {args} [string map [list QUERY $query] {
            set options {}
            set patterns {}
            for {set i 0} {$i < [llength $args]} {incr i} {
                set word [lindex $args $i]
                if {$word in {-filter -of_objects -hsc}} {
                    lappend options $word [lindex $args [incr i]]
                } elseif {[string match -* $word]} {
                    lappend options $word
                } else {
                    lappend patterns {*}$word
                }
            }
            if {"-quiet" ni $options && "-of_objects" ni $options} {
                foreach pattern $patterns {
                    if {![llength [strict_QUERY -quiet {*}$options $pattern]]} {
                        error "QUERY $pattern matches nothing"
                    }
                }
            }
            uplevel 1 [list strict_QUERY {*}$args]
        }]
    }
}
read_sdc $::env(SDC)

source $::env(RC_FILE)

proc save_stage {} {
    write_db $::env(STAGE_OUT).odb
    write_def $::env(STAGE_OUT).def
}

proc check_supply_pins {} {
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                error "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
            }
        }
    }
}
