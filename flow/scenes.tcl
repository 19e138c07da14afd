# Timing scenes

# Read the layout settings, whose Liberty is the slow corner's, and the fast
# views beside them. Each mode is then timed at both corners, so that setup
# and hold are repaired where each binds.
source flow/settings.tcl
read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty $kit/sg13g2_sram/lib/${sram_master}_fast_1p32V_m55C.lib
set slow_views [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $kit/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib]
set fast_views [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $kit/sg13g2_sram/lib/${sram_master}_fast_1p32V_m55C.lib]
set mode_constraints {func constraints/func.sdc scan_shift constraints/scan_shift.sdc}

# Give a mode a scene at each corner, then read its constraints, stopping on
# any line that reads with a warning. A mode with two scenes warns that
# commands naming no scene take the first, which is the slow one here.
proc read_mode {mode} {
    if {[sta::find_scene ${mode}_slow] eq "NULL"} {
        set_mode $mode
        define_scene ${mode}_slow -mode $mode -liberty $::slow_views
        define_scene ${mode}_fast -mode $mode -liberty $::fast_views
    }
    set file [dict get $::mode_constraints $mode]
    with_output_to_variable messages {read_sdc -mode $mode $file}
    puts -nonewline $messages
    set warnings [lsearch -all -inline -nocase [split $messages \n] *warning*]
    if {[llength [lsearch -all -inline -not $warnings *STA-1556*]]} {
        error "$file read with warnings"
    }
}

# Report the worst slack and the total negative slack of every scene
proc scene_summary {} {
    set lines [list [format "%-16s %9s %10s %9s %10s" scene setup "setup TNS" hold "hold TNS"]]
    foreach scene [get_scenes *] {
        set values {}
        foreach check {max min} {
            lappend values [sta::time_sta_ui [sta::worst_slack_scene $scene $check]]
            lappend values [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $check]]
        }
        lappend lines [format "%-16s %9.3f %10.3f %9.3f %10.3f" [get_name $scene] {*}$values]
    }
    return [join $lines \n]
}

# Repair setup with 0.9 ns in hand, then hold with 0.1 ns, which the SRAM
# inputs need at sign-off. Without the setup margin the repair left paths
# of +0.6 ns with a weak cell driving a long wire, which cost 4,600 um2 of
# cells to mend. Delay cells are allowed for hold alone. The setup repair
# sizes and buffers but keeps the synthesized logic, as placement does, so
# that the equivalence proof of the routed netlist stays short.
set hold_margin 0.1
set setup_margin 0.9
proc repair_setup_hold {} {
    repair_timing -setup -skip_pin_swap -setup_margin $::setup_margin
    set delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin $::hold_margin
    set_dont_use $delay_cells
}

# Write a stage's summary, its worst paths at every scene and its slew,
# capacitance and fanout violators
proc write_timing_reports {stage summary} {
    puts $summary
    set report [open $::flow_dir/${stage}_summary.rpt w]
    puts $report $summary
    close $report
    foreach scene [get_scenes *] {
        set name [get_name $scene]
        report_checks -path_delay max -scenes $name -group_path_count 10 -sort_by_slack -fields {fanout cap slew} \
            -digits 3 > $::flow_dir/${stage}_setup_$name.rpt
        report_checks -path_delay min -scenes $name -group_path_count 10 -sort_by_slack -fields {fanout cap slew} \
            -digits 3 > $::flow_dir/${stage}_hold_$name.rpt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::flow_dir/${stage}_electrical.rpt
}

# Extract the routed wires, and give each scene their parasitics at its
# corner: 12% more capacitance at slow and 12% less at fast, as the
# sign-off's corners take them
proc time_extracted {name} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::flow_dir/$name.spef
    foreach {corner scale} {slow 1.12 fast 0.88} {
        exec python3 scripts/scale_spef.py $::flow_dir/$name.spef $::flow_dir/${name}_$corner.spef --capacitance $scale
        foreach scene [get_scenes *_$corner] {
            read_spef -corner [get_name $scene] $::flow_dir/${name}_$corner.spef
        }
    }
}
