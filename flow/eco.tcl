# Repair on the routed design

source flow/scenes.tcl
read_db $flow_dir/routed.odb
set ::clock_tree_built 1
read_mode func
read_mode scan_shift
source flow/parasitics.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $signal_layers

# Find what misses on the extracted wires, taking hold below the repair's
# margin as a miss, since the estimates before routing hid it
time_extracted eco_routed
set before [scene_summary]
puts "routed\n$before"
set missed 0
foreach line [lrange [split $before \n] 1 end] {
    lassign $line scene setup setup_tns hold hold_tns
    if {$setup < 0 || $hold < $hold_margin} {
        incr missed
    }
}
with_output_to_variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
if {[regexp {\(VIOLATED\)} $limits]} {
    incr missed
}

# List each signal net's pins with their cells' places, so that the nets
# that a repair touches can be found afterwards
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set terms {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend terms "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]"
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}

# Repair limits, setup and hold on the extracted parasitics, with the same
# margins as at global route. The fill cells make way for new cells. Every
# net whose pins changed or moved loses its wires and is routed again, and
# the rest keep theirs.
if {$missed} {
    remove_fillers
    set pins_before [net_pins]
    global_route -start_incremental
    repair_design -slew_margin 20 -cap_margin 20
    repair_setup_hold
    detailed_placement
    set rerouted 0
    dict for {name terms} [net_pins] {
        if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $terms} {
            continue
        }
        set wire [[[ord::get_db_block] findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
    puts "eco: $rerouted nets to route again"
    global_route -end_incremental -congestion_report_file $flow_dir/eco_congestion.rpt
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    source flow/check_supply.tcl
    detailed_route -output_drc $flow_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1

    # Check the new wires for antennas, and where they break the rule, make
    # room for diodes, protect the nets and route again
    check_antennas -report_file $flow_dir/eco_antennas.rpt
    set antennas [ant::antenna_violation_count]
    puts "eco: $antennas antenna violations after detailed routing"
    if {$antennas} {
        remove_fillers
        repair_antennas sg13g2_antennanp -ratio_margin 20
        detailed_placement
        filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
        global_connect
        detailed_route -output_drc $flow_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
        check_antennas -report_file $flow_dir/eco_antennas.rpt
        puts "eco: [ant::antenna_violation_count] antenna violations after the second route"
    }
    write_db $flow_dir/eco.odb
    write_def $flow_dir/eco.def
    time_extracted eco_repaired
} else {
    # Copy the routed design unchanged. A copy keeps the time of its source,
    # which is older than this stage's stamp, so give it the time of the copy
    # to keep make from running the stage again.
    foreach kind {odb def} {
        file copy -force $flow_dir/routed.$kind $flow_dir/eco.$kind
        file mtime $flow_dir/eco.$kind [clock seconds]
    }
}
# Route again the nets that the router left with a marker, on their own:
# their wires are removed and routed afresh around the finished neighbours
set drc_report [expr {$missed ? "$flow_dir/eco_drc.rpt" : "$flow_dir/route_drc.rpt"}]
set marker_nets {}
set report [open $drc_report]
foreach {match name} [regexp -all -inline {net:(\S+)} [read $report]] {
    if {$name ni $marker_nets} {
        lappend marker_nets $name
    }
}
close $report

# Route again, below the layer named, the nets on which the sign-off's
# routing check found a rule broken that the router's own check passes
source tools/net_layers.tcl
source flow/eco_nets.tcl
dict for {name top} $eco_held_nets {
    limit_net_layers [list $name] Metal1 $top
    if {$name ni $marker_nets} {
        lappend marker_nets $name
    }
}
if {[llength $marker_nets]} {
    puts "eco: routing again [llength $marker_nets] nets with markers or held below a layer: $marker_nets"
    global_route -start_incremental
    foreach name $marker_nets {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL"} {
            error "eco: no net $name from the router's markers"
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental -congestion_report_file $flow_dir/eco_congestion.rpt
    detailed_route -output_drc $flow_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
    check_antennas -report_file $flow_dir/eco_antennas.rpt
    puts "eco: [ant::antenna_violation_count] antenna violations after routing the marked nets again"
    write_db $flow_dir/eco.odb
    write_def $flow_dir/eco.def
    time_extracted eco_repaired
}
set after [scene_summary]
with_output_to_variable limits_after {report_check_types -max_slew -max_capacitance -max_fanout -violators}
puts "repaired\n$after"
set report [open $flow_dir/eco_summary.rpt w]
puts $report "routed\n$before\n\nrepaired\n$after\n\nbefore repair\n$limits\n\nafter repair\n$limits_after"
close $report
