# Finish

source flow/scenes.tcl
read_db $flow_dir/eco.odb
set ::clock_tree_built 1
read_mode func
read_mode scan_shift
source flow/parasitics.tcl

# Check the routed design and the spare cells, then save it
source flow/final_checks.tcl
set antennas [check_routed]
source flow/spare_check.tcl
set spare_line [check_spares {}]
set markers [save_final]

# Write the parasitics with their couplings, and time the extracted design
# at every scene
time_extracted final
with_output_to_variable area {report_design_area}
set summary "routed and extracted\n[scene_summary]\n\nrouter markers $markers, antenna violations $antennas\n$spare_line\n$area"
write_timing_reports final $summary
