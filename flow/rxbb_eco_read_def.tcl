foreach view $::env(LEFS) { read_lef $view }
read_def $::env(STAGE_IN)

# the start's dont_touch marks, which the DEF lost
set block [ord::get_db_block]
set file [open $::env(ECO_MARKS)]
foreach line [split [string trim [read $file]] \n] {
    lassign $line kind name
    set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
    if {$object eq "NULL"} { error "$kind $name of the dont_touch list is not in the DEF" }
    $object setDoNotTouch 1
}
close $file

write_db $::env(STAGE_OUT)
