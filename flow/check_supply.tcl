# Supply pin connections

set open_pins 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
            puts "supply: [$inst getName]/[[$pin getMTerm] getName] is not connected"
            incr open_pins
        }
    }
}
if {$open_pins} {
    error "supply: $open_pins supply pins are not connected"
}
puts "supply: every supply pin is on its net"
