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
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { error "[$net getName]: a via of the block's own, which this session does not copy" }
            lassign [$shape getViaXY] x y
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            set box [$shape getBox]
            odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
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

foreach name [dict keys $routed] {
    if {[[$block findNet $name] getWire] eq "NULL"} { error "$name was not routed" }
}

# Only the routed nets' wiring leaves this session. The held copies go first, since DEF has no form
# for some of the router's small patches as special wires.
foreach special $held { odb::dbSWire_destroy $special }
write_def $::env(STAGE_OUT).def
