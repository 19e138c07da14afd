# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set spare_row [expr {round($row_height * $dbu)}]

# Row boxes of the standard-cell area
set row_boxes {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Nearest point on the rows to a point, among the given row boxes
proc row_point {boxes x y} {
    set best {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set px [expr {round(min(max($x, $x0), $x1))}]
        set py [expr {round(min(max($y, $y0), $y1 - 1))}]
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance $px $py]
        }
    }
    return [lrange $best 1 2]
}

# Grid groups: one in each square of the grid that holds rows, at the
# centroid of its rows, moved onto the nearest row
set width [expr {[$core xMax] - [$core xMin]}]
set height [expr {[$core yMax] - [$core yMin]}]
set columns [expr {max(1, round($width / ($spare_pitch * $dbu)))}]
set lines [expr {max(1, round($height / ($spare_pitch * $dbu)))}]
set step_x [expr {double($width) / $columns}]
set step_y [expr {double($height) / $lines}]
set points {}
for {set column 0} {$column < $columns} {incr column} {
    for {set line 0} {$line < $lines} {incr line} {
        set x0 [expr {[$core xMin] + $column * $step_x}]
        set y0 [expr {[$core yMin] + $line * $step_y}]
        set x1 [expr {$x0 + $step_x}]
        set y1 [expr {$y0 + $step_y}]
        set clipped {}
        set area 0.0
        set sum_x 0.0
        set sum_y 0.0
        foreach box $row_boxes {
            lassign $box bx0 by0 bx1 by1
            set cx0 [expr {max($bx0, $x0)}]
            set cy0 [expr {max($by0, $y0)}]
            set cx1 [expr {min($bx1, $x1)}]
            set cy1 [expr {min($by1, $y1)}]
            if {$cx1 <= $cx0 || $cy1 <= $cy0} continue
            lappend clipped [list $cx0 $cy0 $cx1 $cy1]
            set part [expr {($cx1 - $cx0) * ($cy1 - $cy0)}]
            set area [expr {$area + $part}]
            set sum_x [expr {$sum_x + $part * ($cx0 + $cx1) / 2.0}]
            set sum_y [expr {$sum_y + $part * ($cy0 + $cy1) / 2.0}]
        }
        if {$area == 0} continue
        lappend points [concat [row_point $clipped [expr {$sum_x / $area}] [expr {$sum_y / $area}]] grid]
    }
}
set grid_groups [llength $points]
puts [format "spares: grid of %d x %d squares of %.1f x %.1f um, %d with rows" $columns $lines \
    [expr {$step_x / $dbu}] [expr {$step_y / $dbu}] $grid_groups]

# Unit groups: split each listed unit's cells by location into the given
# number of groups of equal count, one group at the centre of each
foreach {unit count} $spare_units {
    set cells {}
    foreach inst [$block getInsts] {
        if {[string match "$unit.*" [$inst getName]]} {
            set box [$inst getBBox]
            lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
        }
    }
    if {[llength $cells] < $count} {
        error "spares: $unit has [llength $cells] cells for $count groups"
    }
    set size [expr {([llength $cells] + $count - 1) / $count}]
    foreach part [location_groups $cells $size] {
        lappend points [concat [row_point $row_boxes {*}[group_centre $part]] $unit]
    }
    puts "spares: $count groups over the [llength $cells] cells of $unit"
}

# Port groups: one on the rows nearest the middle of each listed port group
foreach pattern $spare_ports {
    set pins {}
    foreach port [$block getBTerms] {
        if {[string match $pattern [$port getName]]} {
            set box [$port getBBox]
            lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $port]
        }
    }
    if {![llength $pins]} {
        error "spares: no port matches $pattern"
    }
    lappend points [concat [row_point $row_boxes {*}[group_centre $pins]] [list "ports $pattern"]]
    puts "spares: one group beside the [llength $pins] ports $pattern"
}
if {[llength $points] != $spare_groups} {
    error "spares: [llength $points] groups found, $spare_groups planned"
}

# Create each group's cells in two rows centred on its point. The
# flip-flops' clock pins join the core clock, so that the tree builder
# balances them. Their data and reset pins go to a tie-high cell and every
# other input to tie-low cells, at most a fanout group of pins to each.
set clock_net [[$block findBTerm clk] getNet]
set spare_cells 0
set spare_area 0.0
set index 0
foreach point $points {
    lassign $point x y reason
    set group [format "spare_g%03d" $index]
    set members {}
    foreach {kind master_name count} $spare_kinds {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spares: no cell $master_name"
        }
        for {set copy 0} {$copy < $count} {incr copy} {
            lappend members [odb::dbInst_create $block $master ${group}_${kind}_$copy]
        }
    }
    set low {}
    set high {}
    foreach inst $members {
        foreach pin [$inst getITerms] {
            if {![$pin isInputSignal]} continue
            set name [[$pin getMTerm] getName]
            if {[[$inst getMaster] isSequential] && $name eq "CLK"} {
                $pin connect $clock_net
            } elseif {[[$inst getMaster] isSequential]} {
                lappend high $pin
            } else {
                lappend low $pin
            }
        }
    }
    foreach {level master_name output pins} [list low sg13g2_tielo L_LO $low high sg13g2_tiehi L_HI $high] {
        for {set start 0} {$start < [llength $pins]} {incr start $fanout_group} {
            set tie_index [expr {$start / $fanout_group}]
            set tie [odb::dbInst_create $block [$db findMaster $master_name] ${group}_tie${level}_$tie_index]
            set net [odb::dbNet_create $block ${group}_${level}_$tie_index]
            [$tie findITerm $output] connect $net
            foreach pin [lrange $pins $start [expr {$start + $fanout_group - 1}]] {
                $pin connect $net
            }
            $net setDoNotTouch 1
            lappend members $tie
        }
    }

    # Place the first half of the cells on the point's row and the rest on
    # the row above, each half centred on the point
    set halves [list [lrange $members 0 [expr {[llength $members] / 2 - 1}]] \
        [lrange $members [expr {[llength $members] / 2}] end]]
    set row_y [expr {[$core yMin] + (($y - [$core yMin]) / $spare_row) * $spare_row}]
    foreach half $halves offset [list 0 $spare_row] {
        set span 0
        foreach inst $half {
            incr span [[$inst getMaster] getWidth]
        }
        set left [expr {min(max($x - $span / 2, [$core xMin]), [$core xMax] - $span)}]
        foreach inst $half {
            $inst setLocation $left [expr {$row_y + $offset}]
            $inst setPlacementStatus PLACED
            incr left [[$inst getMaster] getWidth]
        }
    }

    # Keep the resizer off every cell but the flip-flops, which the tree
    # builder must reconnect (a dont_touch sink stops it with ODB-0370)
    foreach inst $members {
        set master [$inst getMaster]
        if {![$master isSequential]} {
            $inst setDoNotTouch 1
        }
        incr spare_cells
        set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    puts [format "spares: %s at (%.1f, %.1f) for %s" $group [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $reason]
    incr index
}
puts [format "spares: %d groups, %d cells, %.0f um2" $index $spare_cells $spare_area]
