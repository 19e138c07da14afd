# Pins of a timing view

read_liberty $::env(VIEW_LIB)
set cells [get_lib_cells */htd]
if {[llength $cells] != 1} {
    error "$::env(VIEW_LIB) holds [llength $cells] cells named htd"
}

# List each bit with its direction
set pins [open $::env(VIEW_PINS) w]
foreach port [get_lib_pins htd/*] {
    if {![$port is_bus] && ![$port is_bundle]} {
        puts $pins "[get_name $port] [get_property $port direction]"
    }
}
close $pins
