read_db $::env(CENSUS_DB)
set block [ord::get_db_block]

# cells by kind, fill and blocks left out of the area
set cells 0
set diodes 0
set hold 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set name [$master getName]
    if {[string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name]} continue
    incr cells
    if {$name eq $::env(CENSUS_DIODE)} { incr diodes }
    if {[regexp {^hold[0-9]+$} [$inst getName]]} { incr hold }
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
}
set dbu [$block getDefUnits]
set area [expr {$area / $dbu / $dbu}]
if {$cells == 0} { error "no standard cells in $::env(CENSUS_DB)" }
puts [format "census %s: %d cells, %d diodes, %d hold buffers, %.0f um2 of cells" \
    [$block getName] $cells $diodes $hold $area]
