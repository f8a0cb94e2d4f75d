source $::env(PNR_HOOKS)
foreach view $::env(LEFS) { read_lef $view }

# A scratch session from the DEF: only the routed nets' wiring is taken from it.
read_def $::env(STAGE_IN)
set block [ord::get_db_block]

set routed {}
set file [open $::env(ECO_NETS)]
foreach name [split [string trim [read $file]] \n] {
    if {[$block findNet $name] eq "NULL"} { error "no net $name to route" }
    dict set routed $name 1
}
close $file

# A net to extend keeps its wiring, held as its own special wiring, and only the branch from its
# driver to its new pins is routed. Its other old pins are let go for the session.
set extended {}
set file [open $::env(ECO_EXTEND)]
foreach line [split [string trim [read $file]] \n] {
    if {$line eq ""} continue
    set net [$block findNet [lindex $line 0]]
    if {$net eq "NULL"} { error "no net [lindex $line 0] to extend" }
    if {[llength [$net getBTerms]]} { error "[$net getName]: a net with a port is not extended" }
    dict set extended [$net getName] [lrange $line 1 end]
}
close $file

# The Via1 cuts on the old pins are left out of the held copy, since the router finds no access to
# a pin under fixed metal and would count the pins let go as shorts. The branch takes a Via1 of its
# own on the driver.
set pin_boxes {}
dict for {name pins} $extended {
    set net [$block findNet $name]
    set new {}
    set driver ""
    foreach iterm [$net getITerms] {
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {$pin in $pins} {
            lappend new $iterm
            continue
        }
        dict lappend pin_boxes $name [$iterm getBBox]
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            $iterm disconnect
        }
    }
    if {[llength $new] != [llength $pins]} { error "$name does not hold every new pin of $pins" }
    if {$driver eq ""} { error "$name has no driver to extend from" }
    puts "ECO route: $name extended from [[$driver getInst] getName]/[[$driver getMTerm] getName] to $pins"
}

proc on_pin {boxes x0 y0 x1 y1} {
    foreach box $boxes {
        if {$x0 <= [$box xMax] && [$box xMin] <= $x1 && $y0 <= [$box yMax] && [$box yMin] <= $y1} { return 1 }
    }
    return 0
}

# The router moves wires of other nets to make way, whatever their status. Every other net's wiring
# is made special, shape for shape, so that it stays where it is and is only routed around.
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[dict exists $routed [$net getName]]} {
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        continue
    }
    if {$wire eq "NULL" || [$net isSpecial]} continue
    set special [odb::dbSWire_create $net ROUTED]
    set boxes [expr {[dict exists $pin_boxes [$net getName]] ? [dict get $pin_boxes [$net getName]] : {}}]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { error "[$net getName]: a via of the block's own, which this session does not copy" }
            lassign [$shape getViaXY] x y
            if {[[$via getBottomLayer] getName] eq "Metal1" && [on_pin $boxes $x $y $x $y]} continue
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            set box [$shape getBox]
            if {[[$shape getTechLayer] getName] eq "Metal1"
                    && [on_pin $boxes [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} continue
            odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    if {![dict exists $extended [$net getName]]} { $net setSpecial }
    lappend held $special
}
puts "ECO route: [llength $held] nets held as special wiring, [dict size $routed] to route: [dict keys $routed]"

# the new wiring on ECO_LAYERS alone
set_routing_layers -signal $::env(ECO_LAYERS)
global_route -verbose

lassign [split $::env(ECO_LAYERS) -] bottom top
set_thread_count $::env(ROUTE_THREADS)
route_eco_nets $bottom $top $::env(STAGE_OUT).drc.rpt

# A routed net that breaks an antenna rule is bridged on the other layer and routed again, since the
# change takes no diode.
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
    repair_antennas $::env(ANTENNA_CELL) -jumper_only
    route_eco_nets $bottom $top $::env(STAGE_OUT).drc.rpt
}

foreach name [concat [dict keys $routed] [dict keys $extended]] {
    if {[[$block findNet $name] getWire] eq "NULL"} { error "$name was not routed" }
}

# Only the routed nets' wiring leaves this session. The held copies go first, since DEF has no form
# for some of the router's small patches as special wires.
foreach special $held { odb::dbSWire_destroy $special }
write_def $::env(STAGE_OUT).def
