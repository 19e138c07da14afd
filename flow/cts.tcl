# Clock tree

source flow/scenes.tcl
read_db $flow_dir/placed.odb
read_mode func
source flow/parasitics.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set banks [get_cells -filter "ref_name == $sram_master" *]

# Clock each SRAM from a net of its own that also feeds its bank's two clock
# gates. The read register behind the port gate then takes its clock a gate
# and a subtree after the SRAM's, so the 6.6 ns read never loses time to
# skew, and the port registers that launch into the SRAM inputs gain the same
# time against the SRAM's hold. The buffer stands in the channel in front of
# the clock pins.
set bank_buffer sg13g2_buf_4
set bank_offset 22.0
foreach bank $banks {
    set name [get_full_name $bank]
    set unit [string range $name 0 [expr {[string last . $name] - 1}]]
    if {![regexp {g_bank\\?\[(\d+)\\?\]} $name -> index]} {
        error "cts: no bank index in $name"
    }
    set sram [$block findInst $name]
    set box [$sram getBBox]
    set pin_a [[$sram findITerm A_CLK] getBBox]
    set pin_b [[$sram findITerm B_CLK] getBBox]
    set x [expr {([$pin_a xMin] + [$pin_b xMax]) / 2.0 / $dbu}]
    set y [expr {[$pin_a yMin] / double($dbu)}]
    if {2 * [$pin_a yMin] > [$box yMin] + [$box yMax]} {
        set y [expr {$y + $bank_offset}]
    } else {
        set y [expr {$y - $bank_offset}]
    }
    set loads [get_pins "$name/A_CLK $name/B_CLK $unit.u_port_gate.u_cell/CLK $unit.u_sig_gate.u_cell/CLK"]
    if {[llength $loads] != 4} {
        error "cts: found [llength $loads] of the four clock pins of $unit"
    }
    set buffer [insert_buffer -buffer_cell $bank_buffer -load_pins $loads -location [list $x $y] \
        -buffer_name bank_clock -net_name bank_clock]
    set inst [$block findInst [get_full_name $buffer]]
    # Names without brackets, and apart for the buffer and its net: a
    # bracketed name reads as a bus bit in the parasitics, and a netlist
    # reader refuses a cell named like a net
    $inst rename "bank_clock_buffer_$index"
    [[$inst findITerm X] getNet] rename "bank_clock_$index"
    set_dont_touch [get_cells "bank_clock_buffer_$index"]
}
detailed_placement

# Build both trees. The kit's Liberty allows a fanout of 8 on every pin, so
# no leaf drives more than 8 sinks. Skew is bounded, so that the port
# registers stay near the mean arrival that the port budgets count from.
# Leaves carry most of the tree's power, and eight clock pins with their
# wire need no stronger driver than sg13g2_buf_2. With sg13g2_buf_1 the
# builder needed more leaves and drew more power. A slew aim of 0.18 ns at
# the slow corner and leaves that span up to 200 um let the builder use fewer
# and smaller buffers above the leaves. An aim of 0.22 ns saved a little more
# but left less room under the clock slew limit of 150 ps at typical.
estimate_parasitics -placement
set tree_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set leaf_buffer sg13g2_buf_2
set slew_aim 0.18
set leaf_span 200
clock_tree_synthesis -sink_clustering_size 8 -buf_list $tree_buffers -sink_clustering_buffer $leaf_buffer \
    -max_skew 0.3 -max_slew $slew_aim -sink_clustering_max_diameter $leaf_span
report_cts -out_file $flow_dir/cts_tree.rpt

# Keep the later repairs off the spare flip-flops, now that the tree holds them
set spare_flops 0
foreach inst [$block getInsts] {
    if {[string match spare_g* [$inst getName]] && [[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
        incr spare_flops
    }
}
puts "cts: $spare_flops spare flip-flops on the tree set dont_touch"

# Count the port budgets from the tree's mean arrival, and time shift too
set ::clock_tree_built 1
read_mode func
read_mode scan_shift
estimate_parasitics -placement
set unrepaired [scene_summary]
puts "after the tree\n$unrepaired"

# Report each bank's SRAM clock pins against its read registers, late
# arrivals at the slow corner, and stop if a read register is clocked first
proc bank_clocks {banks file} {
    set lines [list [format "%-18s %8s %8s %10s %10s %10s" bank A_CLK B_CLK "read min" "read max" "read-SRAM"]]
    set worst 1e9
    foreach bank $banks {
        set name [get_full_name $bank]
        set unit [string range $name 0 [expr {[string last . $name] - 1}]]
        set sram_a [get_property [get_pins $name/A_CLK] arrival_max_rise]
        set sram_b [get_property [get_pins $name/B_CLK] arrival_max_rise]
        set reads [lmap pin [get_pins "$unit.read_data*/CLK"] { get_property $pin arrival_max_rise }]
        set read_min [tcl::mathfunc::min {*}$reads]
        set margin [expr {$read_min - max($sram_a, $sram_b)}]
        set worst [expr {min($worst, $margin)}]
        lappend lines [format "%-18s %8.3f %8.3f %10.3f %10.3f %10.3f" $unit $sram_a $sram_b \
            $read_min [tcl::mathfunc::max {*}$reads] $margin]
    }
    set report [open $file w]
    puts $report [join $lines \n]
    close $report
    puts [join $lines \n]
    if {$worst < 0} {
        error [format "cts: a read register is clocked %.3f ns ahead of its SRAM" [expr {-$worst}]]
    }
}
bank_clocks $banks $flow_dir/cts_banks.rpt

# Repair setup and hold at every scene
repair_setup_hold
detailed_placement
check_placement -verbose
source flow/check_macros.tcl

# Connect the supplies of new cells, and stop on an unconnected supply
global_connect
source flow/check_supply.tcl

# Check the scan enable's tree of buffers and inverters, which placement
# built: every net of it drives 8 pins at most
set level [list [[$block findBTerm scan_en] getNet]]
set depth 0
set tree_cells 0
set widest 0
while {[llength $level]} {
    set next {}
    foreach net $level {
        set loads 0
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} continue
            incr loads
            set cell [$pin getInst]
            if {[regexp {^sg13g2_(buf|inv)_} [[$cell getMaster] getName]]} {
                foreach output [$cell getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend next [$output getNet]
                    }
                }
                incr tree_cells
            }
        }
        set widest [expr {max($widest, $loads)}]
    }
    set level $next
    incr depth
}
set scan_tree [format "scan_en tree: %d buffers, %d levels, at most %d loads a net" $tree_cells $depth $widest]
puts $scan_tree
if {$widest > 8} {
    error "cts: a net of the scan_en tree drives $widest pins"
}

# Report timing at every scene and the trees
estimate_parasitics -placement
with_output_to_variable latency {
    report_clock_latency
    report_clock_skew
    report_design_area
}
set summary "after the tree\n$unrepaired\n\nafter repair\n[scene_summary]\n\n$scan_tree\n[cts::measure -by_clock]\n$latency"
write_timing_reports cts $summary

write_db $flow_dir/cts.odb
write_def $flow_dir/cts.def
