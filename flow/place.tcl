# Placement

source flow/settings.tcl
read_db $flow_dir/pdn.odb

# Read the constraints, and stop on any line that reads with a warning
with_output_to_variable sdc_messages {read_sdc constraints/func.sdc}
puts -nonewline $sdc_messages
if {[string match -nocase *warning* $sdc_messages]} {
    error "place: the constraints read with warnings"
}
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

set block [ord::get_db_block]
set core [$block getCoreArea]

# Find the SRAM columns
set sram_x0 [$core xMax]
set sram_x1 [$core xMin]
foreach inst [get_cells -filter "ref_name == $sram_master" *] {
    set box [[$block findInst [get_full_name $inst]] getBBox]
    set sram_x0 [expr {min($sram_x0, [$box xMin])}]
    set sram_x1 [expr {max($sram_x1, [$box xMax])}]
}

# Hold the units of each side column inside it during global placement
set west_units {u_sample u_collect u_seq u_factor u_rsqrt u_rst_sync}
set east_units {u_score u_ring u_cfg u_ring_rst_sync}
set west [odb::dbRegion_create $block west]
odb::dbBox_create $west [$core xMin] [$core yMin] $sram_x0 [$core yMax]
set east [odb::dbRegion_create $block east]
odb::dbBox_create $east $sram_x1 [$core yMin] [$core xMax] [$core yMax]
foreach inst [$block getInsts] {
    set unit [lindex [split [$inst getName] .] 0]
    if {$unit in $west_units} {
        $west addInst $inst
    } elseif {$unit in $east_units} {
        $east addInst $inst
    }
}
puts "place: [llength [$west getRegionInsts]] cells in the west column, [llength [$east getRegionInsts]] in the east column"

# Hold each lane and its bank's registers along the bank's pin edge: the half
# of the channel that the bank's pins face, and the half of the centre column
# beside the bank.
# Where the channels cross the centre column no region lies, which leaves
# room for the top level's cells.
set sram_boxes {}
foreach inst [get_cells -filter "ref_name == $sram_master" *] {
    set sram [$block findInst [get_full_name $inst]]
    lappend sram_boxes [list $sram [$sram getBBox]]
}
set centre_x0 [$core xMin]
set centre_x1 [$core xMax]
foreach entry $sram_boxes {
    set box [lindex $entry 1]
    if {[$box xMin] > $sram_x0} { set centre_x1 [expr {min($centre_x1, [$box xMin])}] }
    if {[$box xMax] < $sram_x1} { set centre_x0 [expr {max($centre_x0, [$box xMax])}] }
}
set centre_middle [expr {($centre_x0 + $centre_x1) / 2}]
set regions [list $west $east]
foreach entry $sram_boxes {
    lassign $entry sram box
    if {![regexp {g_bank\\?\[(\d+)\\?\]} [$sram getName] -> bank]} continue
    set lane_cells [get_cells "g_lane\\\[$bank\\\].u_lane.*"]
    if {![llength $lane_cells]} continue
    set bank_cells [get_cells -filter "ref_name != $sram_master" "g_bank\\\[$bank\\\].u_bank.*"]
    set pins_down [expr {[$sram getOrient] eq "R0"}]
    set facing [expr {$pins_down ? [$core yMin] : [$core yMax]}]
    foreach other $sram_boxes {
        set other_box [lindex $other 1]
        if {[$other_box xMin] != [$box xMin]} continue
        if {$pins_down && [$other_box yMax] <= [$box yMin]} { set facing [expr {max($facing, [$other_box yMax])}] }
        if {!$pins_down && [$other_box yMin] >= [$box yMax]} { set facing [expr {min($facing, [$other_box yMin])}] }
    }
    set pin_edge [expr {$pins_down ? [$box yMin] : [$box yMax]}]
    set channel_middle [expr {($pin_edge + $facing) / 2}]
    set region [odb::dbRegion_create $block lane_$bank]
    odb::dbBox_create $region [$box xMin] [expr {min($pin_edge, $channel_middle)}] [$box xMax] [expr {max($pin_edge, $channel_middle)}]
    if {[$box xMax] <= $centre_middle} {
        odb::dbBox_create $region [$box xMax] [$box yMin] $centre_middle [$box yMax]
    } else {
        odb::dbBox_create $region $centre_middle [$box yMin] [$box xMin] [$box yMax]
    }
    foreach cell [concat $lane_cells $bank_cells] {
        $region addInst [$block findInst [get_full_name $cell]]
    }
    lappend regions $region
    puts "place: [llength $lane_cells] cells of lane $bank and [llength $bank_cells] of its bank along the pin edge of [$sram getName]"

    # Move the lane's stall replica from the score unit to the lane
    foreach cell [get_cells "u_score.stall_lane\\\[$bank\\\]*"] {
        set inst [$block findInst [get_full_name $cell]]
        $east removeInst $inst
        $region addInst $inst
    }
}

# Move the west column's stall replica from the score unit to the west column
set replicas [get_cells {u_score.stall_west* u_score.stall_lane*}]
if {[llength $replicas] < 2} {
    error "place: found [llength $replicas] stall replicas in the score unit"
}
foreach cell [get_cells {u_score.stall_west*}] {
    set inst [$block findInst [get_full_name $cell]]
    $east removeInst $inst
    $west addInst $inst
}

# Place globally for timing, then free the regions so that repair and
# legalization place new cells where their nets need them
global_placement -timing_driven -density $place_density
foreach region $regions {
    odb::dbRegion_destroy $region
}

# Stitch the scan chains by location
source flow/stitch.tcl

# Buffer the ports and repair slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports
repair_design

# Legalize
detailed_placement
improve_placement
check_placement -verbose
source flow/check_macros.tcl

# Connect the supplies of new cells, and stop on an unconnected supply
global_connect
source flow/check_supply.tcl
check_power_grid -net VDD
check_power_grid -net VSS

# Report setup at the slow corner
estimate_parasitics -placement
with_output_to_variable summary {
    report_worst_slack -max -digits 3
    report_tns -digits 3
    report_design_area
}
puts $summary
set report [open $flow_dir/place_summary.rpt w]
puts $report $summary
close $report
report_checks -path_delay max -group_path_count 30 -sort_by_slack -fields {fanout cap slew input_pins} -digits 3 \
    > $flow_dir/place_paths.rpt
report_checks -path_delay max -group_path_count 300 -sort_by_slack -format end > $flow_dir/place_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/place_electrical.rpt

# Stop on an unconstrained endpoint or any other hole in the constraints
with_output_to_variable setup_messages {check_setup -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks}
if {$setup_messages ne ""} {
    puts $setup_messages
    report_checks -unconstrained -path_delay max -group_path_count 20 > $flow_dir/place_unconstrained.rpt
    error "place: the constraints leave gaps"
}

# Estimate congestion by a global route
with_output_to_variable route_messages {global_route -allow_congestion -verbose -congestion_report_file $flow_dir/place_congestion.rpt}
set route_log [open $flow_dir/place_route.log w]
puts $route_log $route_messages
puts $route_messages
close $route_log

write_db $flow_dir/placed.odb
write_def $flow_dir/placed.def
write_verilog $flow_dir/placed.v
