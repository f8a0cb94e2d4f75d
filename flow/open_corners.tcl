# slow and fast corners, so that setup and hold are repaired where sign-off judges them
define_corners slow fast
foreach view $::env(SLOW_LIBS) { read_liberty -corner slow $view }
foreach view $::env(FAST_LIBS) { read_liberty -corner fast $view }
source [file dirname [info script]]/open_design.tcl
use_extraction_rules $::env(RCX_RULES)

# no repair may use cells that serve only fill, test or other flows
set_dont_use $::env(DONT_USE)

# worst and total negative slack of setup and hold at each corner, each endpoint counted once
# over the three clocks
proc report_corners {report} {
    set file [open $report w]
    foreach corner {slow fast} {
        foreach side {max min} {
            set worst {}
            foreach path [find_timing_paths -path_delay $side -corner $corner -sort_by_slack \
                              -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e6] {
                set pin [get_full_name [get_property $path endpoint]]
                set slack [get_property $path slack]
                if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} { dict set worst $pin $slack }
            }
            set failing [lmap slack [dict values $worst] { expr {$slack < 0 ? $slack : [continue]} }]
            set lowest [expr {[dict size $worst] ? [tcl::mathfunc::min {*}[dict values $worst]] : "none"}]
            puts $file [format "%-4s %-5s worst %8s  tns %9.3f  failing %d of %d" $corner \
                [dict get {max setup min hold} $side] [format %.3f $lowest] \
                [tcl::mathop::+ 0.0 {*}$failing] [llength $failing] [dict size $worst]]
        }
    }
    close $file
    set file [open $report]
    puts [read $file]
    close $file
}
