# Tie nets and scan enable by location

set block [ord::get_db_block]
set db [ord::get_db]

# Split points {x y item} into groups of at most size, halving the wider
# side of their box in proportion to the groups that each half needs
proc location_groups {points size} {
    set count [llength $points]
    if {$count <= $size} {
        return [list $points]
    }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    set groups [expr {($count + $size - 1) / $size}]
    set split [expr {($groups / 2) * $count / $groups}]
    return [concat [location_groups [lrange $sorted 0 $split-1] $size] \
        [location_groups [lrange $sorted $split end] $size]]
}

# Centre of a group of points
proc group_centre {group} {
    set x 0
    set y 0
    foreach point $group {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    return [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
}

# Centre of a pin's instance
proc pin_point {pin} {
    set box [[$pin getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $pin]
}

# New cell at a point, placed so that legalization moves it to the nearest
# site. Its name must differ from its net's, or the parasitics' name map
# gives two objects one name.
proc point_cell {master name point} {
    set inst [odb::dbInst_create $::block $master $name]
    set width [$master getWidth]
    set height [$master getHeight]
    $inst setLocation [expr {[lindex $point 0] - $width / 2}] [expr {[lindex $point 1] - $height / 2}]
    $inst setPlacementStatus PLACED
    return $inst
}

# Nets that a tie cell drives to more than size pins
proc wide_tie_nets {size} {
    set nets {}
    foreach inst [$::block getInsts] {
        if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {[$pin isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > $size + 1} {
                lappend nets $net
            }
        }
    }
    return $nets
}

# Give every net that a tie cell drives to more than size pins a tie cell
# for each group of nearby pins, and remove the shared one. Synthesis gives
# each constant one tie cell, and placement's repair otherwise buffers its
# thousands of pins across the whole core.
proc split_tie_nets {size} {
    set masters {sg13g2_tiehi L_HI sg13g2_tielo L_LO}
    set ties [lmap inst [$::block getInsts] {
        if {![dict exists $masters [[$inst getMaster] getName]]} continue
        set inst
    }]
    set count 0
    foreach inst $ties {
        set master [$inst getMaster]
        set net [[$inst findITerm [dict get $masters [$master getName]]] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        set loads {}
        foreach pin [$net getITerms] {
            if {[$pin getInst] ne $inst} {
                lappend loads $pin
            }
        }
        if {[llength $loads] <= $size} continue
        set index 0
        foreach group [location_groups [lmap pin $loads { pin_point $pin }] $size] {
            set name [$net getName]_tie_$index
            set tie [point_cell $master ${name}_cell [group_centre $group]]
            set tie_net [odb::dbNet_create $::block $name]
            [$tie findITerm [dict get $masters [$master getName]]] connect $tie_net
            foreach point $group {
                set pin [lindex $point 2]
                $pin disconnect
                $pin connect $tie_net
            }
            incr index
        }
        puts "fanout: [$inst getName] drove [llength $loads] pins, now $index tie cells"
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr count
    }
    return $count
}

# Drive the given pins of a net through a tree of buffers, each at the
# centre of the group of at most size pins or buffers that it drives
proc location_tree {net pins master size} {
    set points [lmap pin $pins { pin_point $pin }]
    set level 0
    set buffers 0
    while {[llength $points] > $size} {
        set next {}
        set index 0
        foreach group [location_groups $points $size] {
            set name [$net getName]_tree_${level}_$index
            set buffer [point_cell $master ${name}_buffer [group_centre $group]]
            set branch [odb::dbNet_create $::block $name]
            [$buffer findITerm X] connect $branch
            foreach point $group {
                set pin [lindex $point 2]
                if {[$pin getNet] ne "NULL"} {
                    $pin disconnect
                }
                $pin connect $branch
            }
            lappend next [pin_point [$buffer findITerm A]]
            incr index
        }
        incr buffers $index
        set points $next
        incr level
    }
    foreach point $points {
        [lindex $point 2] connect $net
    }
    puts "fanout: [$net getName] drives [llength $pins] pins through $buffers buffers in $level levels"
}
