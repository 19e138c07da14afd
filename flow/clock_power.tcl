# Clock network power

# Read the cells at the typical corner, one stage's DEF and its extracted
# parasitics, or placement estimates where the stage has none
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$sram_master.lef
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_sram/lib/${sram_master}_typ_1p20V_25C.lib
read_def $::env(POWER_DEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
} else {
    set cut_resistance {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "CUT"} {
            dict set cut_resistance [$layer getName] [$layer getResistance]
        }
    }
    source flow/parasitics.tcl
    estimate_parasitics -placement
}

# Give every signal the same activity, 0.1 a cycle at half duty. Clock pins
# keep the clock's own activity, behind the gates too, so every branch
# counts as always enabled and trees compare on their build alone. The
# figures are therefore above those of a workload.
set_power_activity -global -activity 0.1 -duty 0.5
report_power -digits 4

# Walk the tree of clk from the port, level by level, and total each
# level's cells by master and by branch (the trunk, or behind a clock gate):
# count, internal and switching power, and the capacitance of the wires that
# they drive
set scene [sta::cmd_scene]
set level [list [list [[[ord::get_db_block] findBTerm clk] getNet] trunk]]
set depth 0
set rows [dict create]
while {[llength $level]} {
    set next {}
    foreach entry $level {
        lassign $entry net branch
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} continue
            set inst [$pin getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} $master]} continue
            set output {}
            foreach term [$inst getITerms] {
                if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                    set output [$term getNet]
                }
            }
            if {$output eq ""} continue
            set below [expr {[string match *gcp* $master] ? "gated" : $branch}]
            lappend next [list $output $below]
            set power [sta::instance_power [sta::find_instance [$inst getName]] $scene]
            set wire [[sta::find_net [$output getName]] wire_capacitance $scene max]
            set key [list $depth $branch $master]
            if {![dict exists $rows $key]} {
                dict set rows $key {0 0.0 0.0 0.0}
            }
            lassign [dict get $rows $key] count internal switching wires
            dict set rows $key [list [incr count] [expr {$internal + [lindex $power 0]}] \
                [expr {$switching + [lindex $power 1]}] [expr {$wires + $wire}]]
        }
    }
    set level $next
    incr depth
}

# Print the rows, then the totals of each branch and of the whole tree
proc power_row {label values} {
    lassign $values count internal switching wires
    return [format "%-28s %6d %10.4f %10.4f %10.4f %10.4f" $label $count [expr {$internal * 1e3}] \
        [expr {$switching * 1e3}] [expr {($internal + $switching) * 1e3}] [expr {$wires * 1e12}]]
}
proc add_row {sums key values} {
    if {![dict exists $sums $key]} {
        dict set sums $key {0 0.0 0.0 0.0}
    }
    dict set sums $key [lmap sum [dict get $sums $key] value $values { expr {$sum + $value} }]
    return $sums
}
set lines [list [format "%-28s %6s %10s %10s %10s %10s" "level branch cell" count "int mW" "switch mW" "total mW" "wire pF"]]
set sums [dict create]
foreach key [lsort -integer -index 0 [dict keys $rows]] {
    set values [dict get $rows $key]
    lappend lines [power_row [join $key " "] $values]
    lassign $key depth branch master
    set sums [add_row $sums "$branch all" $values]
    set sums [add_row $sums "$branch $master" $values]
    set sums [add_row $sums "tree all" $values]
}
foreach key [lsort [dict keys $sums]] {
    lappend lines [power_row $key [dict get $sums $key]]
}
set tree_report [join $lines \n]
puts $tree_report
if {[info exists ::env(POWER_REPORT)]} {
    set report [open $::env(POWER_REPORT) w]
    puts $report $tree_report
    close $report
}
