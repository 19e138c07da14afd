# Timing view of one corner

source flow/views_corner.tcl
read_db $::env(FLOW_DIR)/final.odb
read_spef $views/${level}_$corner.spef

# Read the functional constraints after the tree. Port drivers are left out,
# because the model would count the clock port's driver into every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# Report the corner's slack and a path at each port group
set report $::env(VIEW_REPORT)
report_worst_slack -max -digits 3 > $report
report_worst_slack -min -digits 3 >> $report
report_checks -path_delay max -digits 3 >> $report
report_checks -path_delay max -to [get_ports scr_valid] -digits 3 >> $report
report_checks -path_delay max -from [get_ports smp_valid] -digits 3 >> $report
report_checks -path_delay min -digits 3 >> $report

# Write the model
write_timing_model -library_name ${level}_$corner -cell_name $cell $views/${level}_$corner.lib
