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

# Count the spare cells of every group against the plan, and stop on a cell
# that is lost, resized, or has an input off its tie cell or an output in use
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set planned {}
set low 0
set high 0
foreach {kind master count} $spare_kinds {
    for {set copy 0} {$copy < $count} {incr copy} {
        lappend planned ${kind}_$copy $master
    }
    set cell [$db findMaster $master]
    foreach term [$cell getMTerms] {
        if {[$term getSigType] ne "SIGNAL" || [$term getIoType] ne "INPUT"} continue
        if {![$cell isSequential]} {
            incr low $count
        } elseif {[$term getName] ne "CLK"} {
            incr high $count
        }
    }
}
for {set tie 0} {$tie < ($low + $fanout_group - 1) / $fanout_group} {incr tie} {
    lappend planned tielow_$tie sg13g2_tielo
}
for {set tie 0} {$tie < ($high + $fanout_group - 1) / $fanout_group} {incr tie} {
    lappend planned tiehigh_$tie sg13g2_tiehi
}
set spares_found 0
set spares_planned 0
set spare_area 0.0
set spare_faults {}
for {set group 0} {$group < $spare_groups} {incr group} {
    set prefix [format "spare_g%03d" $group]
    foreach {suffix master} $planned {
        set name ${prefix}_$suffix
        incr spares_planned
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend spare_faults "$name is missing"
            continue
        }
        if {[[$inst getMaster] getName] ne $master} {
            lappend spare_faults "$name is a [[$inst getMaster] getName], not a $master"
        }
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            set pin_name [[$pin getMTerm] getName]
            if {[$pin isInputSignal]} {
                set driver NULL
                if {$net ne "NULL"} {
                    foreach other [$net getITerms] {
                        if {[$other isOutputSignal]} {
                            set driver [[$other getInst] getMaster]
                        }
                    }
                }
                set clocked [expr {[[$inst getMaster] isSequential] && $pin_name eq "CLK"}]
                if {$driver eq "NULL" || $clocked == [string match sg13g2_tie* [$driver getName]]} {
                    lappend spare_faults "$name/$pin_name is on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
                }
            } elseif {[$pin isOutputSignal] && ![string match sg13g2_tie* $master] && $net ne "NULL" \
                && [llength [$net getITerms]] > 1} {
                lappend spare_faults "$name/$pin_name drives [$net getName]"
            }
        }
        incr spares_found
        set spare_area [expr {$spare_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu * $dbu)}]
    }
}
set spare_line [format "spare cells %d of %d in %d groups, %.0f um2, %d faults" $spares_found $spares_planned \
    $spare_groups $spare_area [llength $spare_faults]]
puts "finish: $spare_line"
if {[llength $spare_faults]} {
    puts [join [lrange $spare_faults 0 19] \n]
    error "finish: [llength $spare_faults] faults on the spare cells"
}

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
set summary "routed and extracted\n[scene_summary]\n\nrouter markers $markers, antenna violations $antennas\n$spare_line\n$area"
write_timing_reports final $summary
