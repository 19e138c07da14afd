# Macro legality

set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set boxes {}
set faults 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        puts "macros: $name is [$inst getPlacementStatus], not fixed"
        incr faults
    }
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
        puts "macros: $name lies outside the core"
        incr faults
    }
    if {$x0 % $grid || $y0 % $grid} {
        puts "macros: $name is off the manufacturing grid"
        incr faults
    }
    foreach {other ox0 oy0 ox1 oy1} $boxes {
        if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
            puts "macros: $name overlaps $other"
            incr faults
        }
    }
    lappend boxes $name $x0 $y0 $x1 $y1
}
if {$faults} {
    error "macros: $faults faults"
}
puts "macros: [expr {[llength $boxes] / 5}] macros fixed inside the core, on grid, without overlaps"
