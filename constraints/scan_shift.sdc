# Scan shift mode

# Core clock at the shift rate
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Ring clock at the shift rate
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 1.0 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# Propagate once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan mode opens every clock gate and passes the reset ports around their
# synchronizers, as the tester drives them in step with both clocks.
set_case_analysis 1 [get_ports scan_mode]

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set ring_arrival [at_mean_arrival ring_clk]

# Core ports, scan ports included
set core_inputs [get_ports {rst_n smp_valid smp_data[*] smp_eop smp_eob scr_ready scan_en scan_in[*]}]
set_input_delay {*}$core_arrival -max 18.0 $core_inputs
set_input_delay {*}$core_arrival -min 0.0 $core_inputs
set core_outputs [get_ports {smp_ready scr_valid scr_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_arrival -max 18.0 $core_outputs
set_output_delay {*}$core_arrival -min 0.0 $core_outputs

# Ring ports
set ring_inputs [get_ports {ring_rst_n ring_in ring_shift ring_update}]
set_input_delay {*}$ring_arrival -max 18.0 $ring_inputs
set_input_delay {*}$ring_arrival -min 0.0 $ring_inputs
# Chain 7 ends in the ring domain, so scan_out[7] counts from the ring clock.
set ring_outputs [get_ports {ring_out scan_out[7]}]
set_output_delay {*}$ring_arrival -max 18.0 $ring_outputs
set_output_delay {*}$ring_arrival -min 0.0 $ring_outputs

# Ring and core clocks
# A capture cycle pulses clk or ring_clk, never both, so no ring register
# changes at a core capture edge and the crossings into the core need no
# hold check. In shift every register takes its scan input, and no chain
# runs from the ring domain into the core. Setup stays checked at the shift
# period, and the chain 7 crossing into the ring tail keeps both checks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
