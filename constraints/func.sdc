# Functional mode

# Core clock
create_clock -name clk -period 8.333 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Ring clock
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

# Test controls are held off in functional operation, so the clock gates
# follow their enables and the reset synchronizers are in the reset path.
set_case_analysis 0 [get_ports scan_mode]
# Scan enable is 0 in functional operation, so every flip-flop loads its
# functional input and the SRAM enables follow the sequencer.
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set ring_arrival [at_mean_arrival ring_clk]

# Sample port, west
set sample_inputs [get_ports {smp_valid smp_data[*] smp_eop smp_eob}]
set_input_delay {*}$core_arrival -max 3.3 $sample_inputs
set_input_delay {*}$core_arrival -min 0.0 $sample_inputs
set_output_delay {*}$core_arrival -max 3.3 [get_ports smp_ready]
set_output_delay {*}$core_arrival -min 0.0 [get_ports smp_ready]

# Score port, east
set_input_delay {*}$core_arrival -max 4.2 [get_ports scr_ready]
set_input_delay {*}$core_arrival -min 0.0 [get_ports scr_ready]
set score_outputs [get_ports {scr_valid scr_data[*]}]
set_output_delay {*}$core_arrival -max 4.2 $score_outputs
set_output_delay {*}$core_arrival -min 0.0 $score_outputs

# Configuration ring, north
set ring_inputs [get_ports {ring_in ring_shift ring_update}]
set_input_delay {*}$ring_arrival -max 18.0 $ring_inputs
set_input_delay {*}$ring_arrival -min 0.0 $ring_inputs
set_output_delay {*}$ring_arrival -max 18.0 [get_ports ring_out]
set_output_delay {*}$ring_arrival -min 0.0 [get_ports ring_out]

# Scan ports, north
set_input_delay {*}$core_arrival -max 18.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core_arrival -min 0.0 [get_ports {scan_in[*]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_arrival -max 18.0 $core_scan_outputs
set_output_delay {*}$core_arrival -min 0.0 $core_scan_outputs
# Chain 7 ends in the ring domain, so its output counts from the ring clock.
set_output_delay {*}$ring_arrival -max 18.0 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_arrival -min 0.0 [get_ports {scan_out[7]}]
# Scan enable is held at 0, so no flip-flop selects its scan input and the
# chain heads never sample scan_in. Setup is checked in scan_shift, hold here.
set_false_path -setup -from [get_ports {scan_in[*]}]
# The chain ends drive scan_out, which the chip observes only while shifting.
# Setup is checked in scan_shift, hold here.
set_false_path -setup -to [get_ports {scan_out[*]}]

# The core reset port is sampled by a two-stage synchronizer on both edges,
# and the ring reset asserts asynchronously and is released through one, so
# each is bounded to one core period without a hold check. The core reset
# gets a clock reference so that its path into the synchronizer's data input
# counts as constrained by the maximum delay.
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_max_delay 8.333 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# Reset release is resynchronized, so the input has no hold requirement.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Ring and core clocks are asynchronous. Every crossing passes a two-stage
# synchronizer or is a frame held stable under a synchronized request, so its
# delay is bounded to one core period and it has no hold check.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Crossings are sampled by synchronizers or under a handshake, so hold does not apply.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Crossings are sampled by synchronizers or under a handshake, so hold does not apply.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
