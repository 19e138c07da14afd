# Placement

source flow/settings.tcl
read_db $flow_dir/pdn.odb

# Read the constraints, and stop on any line that reads with a warning
with_output_to_variable sdc_messages {read_sdc constraints/func.sdc}
puts -nonewline $sdc_messages
if {[string match -nocase *warning* $sdc_messages]} {
    error "place: the constraints read with warnings"
}
source flow/parasitics.tcl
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

# Hold each lane and its banks' registers along the banks' pin edges: the
# half of the channel that each bank's pins face, and the half of the centre
# column beside each bank. Where the channels cross the centre column no
# region lies, which leaves room for the top level's cells.
set sram_boxes {}
foreach inst [get_cells -filter "ref_name == $sram_master" *] {
    set sram [$block findInst [get_full_name $inst]]
    if {![regexp {g_bank\\?\[(\d+)\\?\]} [$sram getName] -> bank]} {
        error "place: no bank index in [$sram getName]"
    }
    dict set sram_boxes $bank [list $sram [$sram getBBox]]
}
set centre_x0 [$core xMin]
set centre_x1 [$core xMax]
dict for {bank entry} $sram_boxes {
    set box [lindex $entry 1]
    if {[$box xMin] > $sram_x0} { set centre_x1 [expr {min($centre_x1, [$box xMin])}] }
    if {[$box xMax] < $sram_x1} { set centre_x0 [expr {max($centre_x0, [$box xMax])}] }
}
set centre_middle [expr {($centre_x0 + $centre_x1) / 2}]
set lanes 0
while {[llength [get_cells -quiet "g_lane\\\[$lanes\\\].u_lane.*"]]} {
    incr lanes
}
if {$lanes == 0 || [dict size $sram_boxes] % $lanes} {
    error "place: $lanes lanes for [dict size $sram_boxes] banks"
}
set banks_per_lane [expr {[dict size $sram_boxes] / $lanes}]
set regions [list $west $east]
for {set lane 0} {$lane < $lanes} {incr lane} {
    set region [odb::dbRegion_create $block lane_$lane]
    set members [get_cells "g_lane\\\[$lane\\\].u_lane.* u_score.stall_lane\\\[$lane\\\]*"]
    for {set bank [expr {$lane * $banks_per_lane}]} {$bank < ($lane + 1) * $banks_per_lane} {incr bank} {
        lassign [dict get $sram_boxes $bank] sram box
        set pins_down [expr {[$sram getOrient] eq "R0"}]
        set facing [expr {$pins_down ? [$core yMin] : [$core yMax]}]
        dict for {other other_entry} $sram_boxes {
            set other_box [lindex $other_entry 1]
            if {[$other_box xMin] != [$box xMin]} continue
            if {$pins_down && [$other_box yMax] <= [$box yMin]} { set facing [expr {max($facing, [$other_box yMax])}] }
            if {!$pins_down && [$other_box yMin] >= [$box yMax]} { set facing [expr {min($facing, [$other_box yMin])}] }
        }
        set pin_edge [expr {$pins_down ? [$box yMin] : [$box yMax]}]
        set channel_middle [expr {($pin_edge + $facing) / 2}]
        odb::dbBox_create $region [$box xMin] [expr {min($pin_edge, $channel_middle)}] [$box xMax] [expr {max($pin_edge, $channel_middle)}]
        if {[$box xMax] <= $centre_middle} {
            odb::dbBox_create $region [$box xMax] [$box yMin] $centre_middle [$box yMax]
        } else {
            odb::dbBox_create $region $centre_middle [$box yMin] [$box xMin] [$box yMax]
        }
        set members [concat $members [get_cells -filter "ref_name != $sram_master" "g_bank\\\[$bank\\\].u_bank.*"]]
    }

    # Take the lane's stall replica from the score unit into the lane
    foreach cell $members {
        set inst [$block findInst [get_full_name $cell]]
        if {[$inst getRegion] ne "NULL"} {
            [$inst getRegion] removeInst $inst
        }
        $region addInst $inst
    }
    lappend regions $region
    puts "place: [llength $members] cells of lane $lane and its banks along the banks' pin edges"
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

# Keep the placer's repair off the tie nets and the scan enable, whose
# trees are built by location once the cells are placed
source flow/fanout.tcl
set scan_enable [$block findNet scan_en]
set located_nets [concat [wide_tie_nets $fanout_group] $scan_enable]
foreach net $located_nets {
    $net setDoNotTouch 1
}

# Place globally for timing, then free the regions so that repair and
# legalization place new cells where their nets need them
global_placement -timing_driven -density $place_density
foreach region $regions {
    odb::dbRegion_destroy $region
}

# Stitch the scan chains by location
source flow/stitch.tcl

# Add the spare cells, outside the chains
source flow/spares.tcl

# Tie each group of nearby constant pins to a tie cell of its own, and
# drive the scan enable pins through a tree built by location, ahead of the
# repair, which buffers large nets by fanout across the whole core
foreach net $located_nets {
    $net setDoNotTouch 0
}
split_tie_nets $fanout_group
set scan_pins {}
foreach pin [$scan_enable getITerms] {
    if {[[$pin getMTerm] getName] eq "SCE"} {
        lappend scan_pins $pin
    }
}
location_tree $scan_enable $scan_pins [$db findMaster $fanout_buffer] $fanout_group

# Buffer the scan enable at its port, because buffer_ports leaves out an
# input held by case analysis, and the port would otherwise meet the SRAM
# enable logic directly. Keep the repair from removing the buffer again.
set port_box [[$block findBTerm scan_en] getBBox]
set dbu [$block getDbUnitsPerMicron]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y [expr {min(([$port_box yMin] + [$port_box yMax]) / 2.0, [$core yMax] - $row_height * $dbu) / $dbu}]
set port_buffer [insert_buffer -buffer_cell $fanout_buffer \
    -load_pins [get_pins -of_objects [get_nets scan_en] -filter "direction == input"] \
    -location [list $port_x [expr {max($port_y, [$core yMin] / double($dbu))}]] \
    -buffer_name scan_en_port_buffer -net_name scan_en_port]
set port_buffer [$block findInst [get_full_name $port_buffer]]
$port_buffer rename scan_en_port_buffer
[[$port_buffer findITerm X] getNet] rename scan_en_port
$port_buffer setDoNotTouch 1
if {[llength [$scan_enable getITerms]] != 1} {
    error "place: scan_en drives [llength [$scan_enable getITerms]] pins, not its port buffer alone"
}

# Buffer the ports and repair slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports
repair_design

# Legalize, and keep the paths as the netlist gives them, ahead of any
# timing repair
detailed_placement
estimate_parasitics -placement
with_output_to_variable unrepaired {
    report_worst_slack -max -digits 3
    report_tns -digits 3
}
report_checks -path_delay max -group_path_count 300 -sort_by_slack -format end > $flow_dir/place_ends_unrepaired.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout cap slew} -digits 3 \
    > $flow_dir/place_paths_unrepaired.rpt

# Repair setup, since repair_design buffers long nets for slew alone and can
# leave a near load at the end of a far tree. The repair sizes and buffers
# but keeps the logic as synthesized: cones that it rebuilt took the
# equivalence proof past half an hour on the multipliers and squarers.
repair_timing -setup -skip_pin_swap

# Remove the buffers that the repair leaves driving nothing, with their
# output nets, since later stages keep such a buffer to the final layout
set unloaded 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_g* [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        continue
    }
    set output [$inst findITerm X]
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} {
        continue
    }
    puts "place: removing [$inst getName], which drives nothing"
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
        odb::dbNet_destroy $net
    }
    incr unloaded
}
puts "place: $unloaded unloaded buffers removed"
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
set summary "before timing repair\n$unrepaired\nafter timing repair\n$summary"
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
