# Routing

source flow/scenes.tcl
read_db $flow_dir/cts.odb
set ::clock_tree_built 1
read_mode func
read_mode scan_shift
source flow/parasitics.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $signal_layers

# Keep a share of each layer's tracks from the global router, so that its
# routes stay within what detailed routing can fill: Metal1 and Metal2 carry
# the pin access, and Metal3 the bulk of the short wires.
set_global_routing_layer_adjustment Metal1 0.65
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15

# Route globally, and stop on any overflow
global_route -congestion_report_file $flow_dir/route_congestion.rpt -verbose
estimate_parasitics -global_routing
set global [scene_summary]
puts "global route\n$global"

# Repair limits, setup and hold on the global routes. Slew and load keep a
# fifth of each limit in hand, since sign-off's extraction and derates read a
# long net's slew about a tenth slower than the estimate here.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_setup_hold
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/route_congestion_repaired.rpt
estimate_parasitics -global_routing
set repaired [scene_summary]
puts "global route, repaired\n$repaired"

# Start detailed routing only with setup and hold nearly met
foreach line [lrange [split $repaired \n] 1 end] {
    lassign $line scene setup setup_tns hold hold_tns
    if {$setup < -0.05 || $hold < -0.02} {
        error "route: $scene misses timing at global route (setup $setup ns, hold $hold ns)"
    }
}

# Protect the nets whose wires would break the antenna rules
repair_antennas sg13g2_antennanp -ratio_margin 20
detailed_placement
check_placement -verbose
global_connect

# Fill the rows before detailed routing, with plain fill cells alone, since
# decap cells break the kit's Metal1 spacing rule
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
source flow/check_supply.tcl

# Route in detail and check antennas afterwards
detailed_route -output_drc $flow_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
set antennas [ant::antenna_violation_count]
puts "route: $antennas antenna violations after detailed routing"
if {$antennas} {
    check_antennas -report_file $flow_dir/route_antennas.rpt
    repair_antennas sg13g2_antennanp -ratio_margin 20
    detailed_placement
    global_connect
    detailed_route -output_drc $flow_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
    set antennas [ant::antenna_violation_count]
    puts "route: $antennas antenna violations after the second route"
}
check_antennas -report_file $flow_dir/route_antennas.rpt

# Save the routed design before extraction, which drops the router's patches
write_db $flow_dir/routed.odb
write_def $flow_dir/routed.def

# Time the extracted design at every scene
time_extracted routed
set routed [scene_summary]
with_output_to_variable area {report_design_area}
set summary "global route\n$global\n\nglobal route, repaired\n$repaired\n\nrouted and extracted\n$routed\n\nantenna violations $antennas\n$area"
write_timing_reports route $summary
