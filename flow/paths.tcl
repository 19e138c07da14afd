# Worst paths by group

# Read the cells of one corner, the routed netlist and its parasitics at
# that corner, and one mode's constraints
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist
set corner $::env(PATHS_CORNER)
set mode $::env(PATHS_MODE)
set flow_dir $::env(FLOW_DIR)
set out $::env(PATHS_DIR)
set cell_corners {slow slow_1p08V_125C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C fast fast_1p32V_m55C}
read_liberty $platform/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
read_liberty $kit/sg13g2_sram/lib/${sram_master}_[dict get $sram_corners $corner].lib
read_verilog $flow_dir/final.v
link_design htd
read_spef $flow_dir/final_$corner.spef
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# Sort the sequential cells into SRAMs, flip-flops and clock gates
set srams [get_cells -filter "ref_name == $sram_master" *]
set flops [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdf*"]
set gates [get_cells -hierarchical -filter "ref_name =~ sg13g2_slgcp*"]
set gate_enables [get_pins -of_objects $gates -filter "direction == input && lib_pin_name == GATE"]
set sram_inputs [get_pins -of_objects $srams -filter "direction == input && lib_pin_name !~ *_CLK"]
set flop_resets [get_pins -of_objects $flops -filter "lib_pin_name == RESET_B"]
set flop_data [get_pins -of_objects $flops -filter "lib_pin_name == D"]

# Report the worst paths of each group, late and early
set groups [list \
    register_to_register [list -from $flops -to $flop_data] \
    sram_read_data [list -from $srams -to $flop_data] \
    sram_inputs [list -to $sram_inputs] \
    port_inputs [list -from [all_inputs -no_clocks]] \
    port_outputs [list -to [all_outputs]] \
    reset_recovery [list -to $flop_resets] \
    clock_gate_enables [list -to $gate_enables] \
    ring_to_core [list -from [get_clocks ring_clk] -to [get_clocks clk]] \
    core_to_ring [list -from [get_clocks clk] -to [get_clocks ring_clk]]]
foreach {group options} $groups {
    foreach {check delay} {setup max hold min} {
        set file $out/${mode}_${corner}_${group}_$check.rpt
        report_checks -path_delay $delay {*}$options -group_path_count 3 -fields {fanout cap slew} -digits 3 > $file
        puts "paths: $mode $corner $group $check"
    }
}
