# Port slack of the hand-off views

# Read the routed netlist with its parasitics, or a timing view as a cell
source flow/views_corner.tcl
if {[info exists ::env(VIEW_MODEL)]} {
    read_liberty $::env(VIEW_MODEL)
    read_verilog $::env(VIEW_NETLIST)
    link_design ${cell}_wrapper
} else {
    read_verilog $views/$level.v
    link_design $cell
    read_spef $views/${level}_$corner.spef
}
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# Write the late and early arrival of each clock's rising edge at the
# register that the committed constraints count port delays from
if {[info exists ::env(VIEW_ARRIVALS)]} {
    set arrivals [open $::env(VIEW_ARRIVALS) w]
    foreach clock [all_clocks] {
        if {[lindex [$clock waveform] 0] != 0} {
            error "[get_name $clock] rises after 0, which the literal delays leave out"
        }
        set reference [lindex [at_mean_arrival [get_name $clock]] end]
        set late [get_property $reference arrival_max_rise]
        set early [get_property $reference arrival_min_rise]
        puts $arrivals "[get_name $clock] $late $early [get_full_name $reference]"
    }
    close $arrivals
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Write each port's worst setup and hold slack, leaving out the ports that
# case analysis holds
set slacks [open $::env(VIEW_PORTS) w]
set held {}
foreach port [concat [all_inputs] [all_outputs]] {
    if {[sta::pin_case_logic_value [sta::get_port_pin $port]] ne "X"} {
        lappend held [get_name $port]
        continue
    }
    puts $slacks "[get_name $port] [get_property $port slack_max] [get_property $port slack_min]"
}
close $slacks
puts "views_ports: port slacks written to $::env(VIEW_PORTS); held by case analysis: $held"
