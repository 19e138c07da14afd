# Finish

source flow/scenes.tcl
read_db $flow_dir/eco.odb
set ::clock_tree_built 1
read_mode func
read_mode scan_shift
source flow/parasitics.tcl

# Check placement, macros, supplies and antennas of the routed design
check_placement -verbose
source flow/check_macros.tcl
global_connect
source flow/check_supply.tcl
check_power_grid -net VDD
check_power_grid -net VSS
check_antennas -report_file $flow_dir/final_antennas.rpt
set antennas [ant::antenna_violation_count]

# Check the wiring against the rules
drt::check_drc -output_file $flow_dir/final_drc.rpt
set markers 0
set drc [open $flow_dir/final_drc.rpt]
foreach line [split [read $drc] \n] {
    if {[string match "violation type:*" $line]} {
        incr markers
    }
}
close $drc

# Save the design, its DEF and its netlist without fill cells, before
# extraction
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog -remove_cells [get_lib_cells {sg13g2_fill_* sg13g2_decap_*}] $flow_dir/final.v

# Write the parasitics with their couplings, and time the extracted design
# at every scene
time_extracted final
with_output_to_variable area {report_design_area}
set summary "routed and extracted\n[scene_summary]\n\nrouter markers $markers, antenna violations $antennas\n$area"
write_timing_reports final $summary
