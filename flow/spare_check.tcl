# Spare cell check

# Count the spare cells of every group against the plan, and stop on a cell
# that is lost or resized. An unused spare must have every input on its tie
# cells and no output in use. A spare that a metal change put to use
# (in_use, instance to the net it serves) must drive that net, which must
# have loads, and have no input left on a tie cell.
proc check_spares {in_use} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set planned {}
    set low 0
    set high 0
    foreach {kind master count} $::spare_kinds {
        for {set copy 0} {$copy < $count} {incr copy} {
            lappend planned ${kind}_$copy $master
        }
        set cell [$db findMaster $master]
        foreach term [$cell getMTerms] {
            if {[$term getSigType] ne "SIGNAL" || [$term getIoType] ne "INPUT"} continue
            if {![$cell isSequential]} {
                incr low $count
            } elseif {[$term getName] ne "CLK"} {
                incr high $count
            }
        }
    }
    for {set tie 0} {$tie < ($low + $::fanout_group - 1) / $::fanout_group} {incr tie} {
        lappend planned tielow_$tie sg13g2_tielo
    }
    for {set tie 0} {$tie < ($high + $::fanout_group - 1) / $::fanout_group} {incr tie} {
        lappend planned tiehigh_$tie sg13g2_tiehi
    }
    set found 0
    set total 0
    set used 0
    set area 0.0
    set faults {}
    for {set group 0} {$group < $::spare_groups} {incr group} {
        set prefix [format "spare_g%03d" $group]
        foreach {suffix master} $planned {
            set name ${prefix}_$suffix
            incr total
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                lappend faults "$name is missing"
                continue
            }
            if {[[$inst getMaster] getName] ne $master} {
                lappend faults "$name is a [[$inst getMaster] getName], not a $master"
            }
            set serves [expr {[dict exists $in_use $name] ? [dict get $in_use $name] : ""}]
            if {$serves ne ""} {
                incr used
            }
            set drives {}
            foreach pin [$inst getITerms] {
                set net [$pin getNet]
                set pin_name [[$pin getMTerm] getName]
                if {[$pin isInputSignal]} {
                    set driver NULL
                    if {$net ne "NULL"} {
                        foreach other [$net getITerms] {
                            if {[$other isOutputSignal]} {
                                set driver [[$other getInst] getMaster]
                            }
                        }
                        if {[llength [$net getBTerms]]} {
                            set driver port
                        }
                    }
                    set clocked [expr {[[$inst getMaster] isSequential] && $pin_name eq "CLK"}]
                    set tied [expr {$driver ne "NULL" && $driver ne "port" && [string match sg13g2_tie* [$driver getName]]}]
                    if {$driver eq "NULL" || ($serves eq "" && $clocked == $tied) || ($serves ne "" && $tied)} {
                        lappend faults "$name/$pin_name is on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
                    }
                } elseif {[$pin isOutputSignal] && ![string match sg13g2_tie* $master] && $net ne "NULL" \
                    && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                    lappend drives [$net getName]
                }
            }
            if {$serves eq "" && [llength $drives]} {
                lappend faults "$name drives [join $drives {, }]"
            } elseif {$serves ne "" && $serves ni $drives} {
                lappend faults "$name does not drive $serves"
            }
            incr found
            set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu * $dbu)}]
        }
    }
    dict for {name serves} $in_use {
        if {![string match spare_g* $name]} {
            lappend faults "$name is not a spare cell"
        }
    }
    set line [format "spare cells %d of %d in %d groups, %.0f um2, %d in use, %d faults" $found $total \
        $::spare_groups $area $used [llength $faults]]
    puts "spares: $line"
    if {[llength $faults]} {
        puts [join [lrange $faults 0 19] \n]
        error "spares: [llength $faults] faults on the spare cells"
    }
    return $line
}
