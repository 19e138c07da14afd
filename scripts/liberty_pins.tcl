# Pins of a timing view

read_liberty $::env(VIEW_LIB)
set cell $::env(VIEW_CELL)
set cells [get_lib_cells */$cell]
if {[llength $cells] != 1} {
    error "$::env(VIEW_LIB) holds [llength $cells] cells named $cell"
}

# List each bit with its direction
set pins [open $::env(VIEW_PINS) w]
foreach port [get_lib_pins $cell/*] {
    if {![$port is_bus] && ![$port is_bundle]} {
        puts $pins "[get_name $port] [get_property $port direction]"
    }
}
close $pins
