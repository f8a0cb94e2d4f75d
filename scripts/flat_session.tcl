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
