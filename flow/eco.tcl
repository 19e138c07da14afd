# Timing repair on the routed design

source flow/scenes.tcl
read_db $flow_dir/routed.odb
set ::clock_tree_built 1
read_mode func
read_mode scan_shift
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set extraction [list -ext_model_file $platform/rcx_patterns.rules]

# Find what misses on the extracted wires
extract_parasitics -for_timing {*}$extraction
set before [scene_summary]
puts "routed\n$before"
set missed 0
foreach line [lrange [split $before \n] 1 end] {
    lassign $line scene setup setup_tns hold hold_tns
    if {$setup < 0 || $hold < 0} {
        incr missed
    }
}
with_output_to_variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
if {[regexp {\(VIOLATED\)} $limits]} {
    incr missed
}

# Repair in rounds of sizing and buffering, each routed and extracted again.
# The fill cells make way for the new cells and return afterwards. With
# nothing to repair the routed design passes on unchanged, since extraction
# drops the router's patches from the database in memory.
if {$missed} {
    remove_fillers
    repair_routed_timing -hold_margin 0.05 -extract_args $extraction -repair_args {-skip_pin_swap} \
        -route_args {-droute_end_iter 64}
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    write_db $flow_dir/eco.odb
    write_def $flow_dir/eco.def
    extract_parasitics -for_timing {*}$extraction
} else {
    file copy -force $flow_dir/routed.odb $flow_dir/eco.odb
    file copy -force $flow_dir/routed.def $flow_dir/eco.def
}
set after [scene_summary]
puts "repaired\n$after"
set report [open $flow_dir/eco_summary.rpt w]
puts $report "routed\n$before\n\nrepaired\n$after\n\n$limits"
close $report
