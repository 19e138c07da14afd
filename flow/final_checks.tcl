# Checks and files of a final layout

# Check placement, macros, supplies and antennas of the routed design, and
# return the count of antenna violations
proc check_routed {} {
    check_placement -verbose
    source flow/check_macros.tcl
    global_connect
    source flow/check_supply.tcl
    check_power_grid -net VDD
    check_power_grid -net VSS
    check_antennas -report_file $::flow_dir/final_antennas.rpt
    return [ant::antenna_violation_count]
}

# Check the wiring against the rules, then save the design, its DEF and its
# netlist without fill cells, before extraction. Return the count of markers.
proc save_final {} {
    drt::check_drc -output_file $::flow_dir/final_drc.rpt
    set markers 0
    set drc [open $::flow_dir/final_drc.rpt]
    foreach line [split [read $drc] \n] {
        if {[string match "violation type:*" $line]} {
            incr markers
        }
    }
    close $drc
    write_db $::flow_dir/final.odb
    write_def $::flow_dir/final.def
    write_verilog -remove_cells [get_lib_cells {sg13g2_fill_* sg13g2_decap_*}] $::flow_dir/final.v
    return $markers
}
