# Power of one activity at one corner

# Read the cells and the SRAM of the corner
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist
set corner $::env(POWER_CORNER)
set cell_corners {typ typ_1p20V_25C slow slow_1p08V_125C fast fast_1p32V_m40C}
set sram_corners {typ typ_1p20V_25C slow slow_1p08V_125C fast fast_1p32V_m55C}
read_liberty $platform/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
read_liberty $kit/sg13g2_sram/lib/${sram_master}_[dict get $sram_corners $corner].lib

# Read the netlist, with the corner's parasitics where the layout is routed
set netlist $::env(POWER_NETLIST)
set spef $::env(POWER_SPEF)
read_verilog $netlist
link_design htd
if {$spef ne ""} {
    read_spef $spef
    set ::clock_tree_built 1
    puts "power: $corner, $netlist with $spef"
} else {
    puts "power: $corner, $netlist without parasitics"
}
read_sdc $::env(POWER_SDC)

# Annotate the activity
set activity $::env(POWER_ACTIVITY)
read_saif -scope $::env(POWER_SCOPE) $activity
report_activity_annotation -report_unannotated > $::env(POWER_OUT).annotation
puts "power: activity from $activity"

# Report the design and every instance
set out $::env(POWER_OUT)
report_power -digits 6 > $out.design
report_power -instances [get_cells *] -digits 10 > $out.instances
puts "power: [lindex [split [exec grep ^Total $out.design]] end-1] of the design in $out.design"

# Quiet the data side of every register and port B of every SRAM, then port A as well
# The clock pins keep their activity, so what the registers still draw is their clock's share. Each
# quiet pin keeps its share of the time at 1, on which the clock pin's energy depends.
set quiet $::env(POWER_QUIET_ACTIVITY)
if {$quiet ne ""} {
    read_saif -scope $::env(POWER_SCOPE) $quiet
    set srams [get_cells -filter "ref_name == $sram_master" *]
    set_power_activity -pins [get_pins -of_objects $srams -filter "lib_pin_name == B_MEN"] -density 0 -duty 0
    puts "power: register data from $quiet and port B of [llength $srams] SRAMs quiet"
    report_power -instances [get_cells *] -digits 10 > $out.quiet.instances
    set_power_activity -pins [get_pins -of_objects $srams -filter "lib_pin_name == A_MEN"] -density 0 -duty 0
    puts "power: port A of the SRAMs quiet as well"
    report_power -instances $srams -digits 10 > $out.sram_off.instances
}
