# Worst paths between units on the placed layout

source flow/settings.tcl
read_db $flow_dir/placed.odb
read_sdc constraints/func.sdc
source flow/parasitics.tcl
estimate_parasitics -placement

# Group the flip-flops and SRAMs by the unit that holds them
set units {}
foreach cell [get_cells -hierarchical -filter "is_sequential == true"] {
    set name [get_full_name $cell]
    set unit [lindex [split $name .] 0]
    if {[regexp {^g_lane\[\d+\]} $unit]} { set unit lanes }
    if {[regexp {^g_bank\[\d+\]} $unit]} { set unit banks }
    dict lappend units $unit $cell
}

# Report the worst setup path of each pair of units that a path joins
set lines [list [format "%-10s %-10s %8s  %s" from to slack "start and end"]]
set pairs {
    u_sample lanes  u_seq lanes  u_factor lanes  u_rsqrt lanes  u_collect lanes
    lanes u_collect  lanes u_score  lanes u_seq  lanes lanes  banks lanes  lanes banks
    u_seq banks  u_score lanes  u_score u_sample  u_score u_seq
}
set details [open $flow_dir/unit_paths_detail.rpt w]
foreach {from to} $pairs {
    if {![dict exists $units $from] || ![dict exists $units $to]} continue
    set path [find_timing_paths -from [dict get $units $from] -to [dict get $units $to] -path_delay max]
    if {[llength $path] == 0} {
        lappend lines [format "%-10s %-10s %8s" $from $to none]
        continue
    }
    lappend lines [format "%-10s %-10s %8.3f  %s -> %s" $from $to [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    puts $details "# $from to $to"
    puts $details [report_checks -from [dict get $units $from] -to [dict get $units $to] -path_delay max \
        -fields {fanout cap slew} -digits 3 -format full]
}
close $details
puts [join $lines \n]
set report [open $flow_dir/unit_paths.rpt w]
puts $report [join $lines \n]
close $report
