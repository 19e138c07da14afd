# Delay cells and their endpoints

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$sram_master.lef
read_def $::env(DELAY_DEF)
set block [ord::get_db_block]

# Follow a cell's outputs through logic to the flip-flop, latch, clock gate,
# SRAM and port pins that they reach. The database has no timing library
# loaded here, so storage cells are told by their names.
set storage {^sg13g2_(s?df|dl[lh]|s?lgcp)}
set most 64
proc endpoints {inst} {
    global storage most
    set ends {}
    set seen [dict create]
    set front [list $inst]
    while {[llength $front] && [llength $ends] < $most} {
        set next {}
        foreach cell $front {
            foreach iterm [$cell getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                set net [$iterm getNet]
                foreach load [$net getITerms] {
                    if {![$load isInputSignal]} {
                        continue
                    }
                    set load_inst [$load getInst]
                    set master [$load_inst getMaster]
                    if {[regexp $storage [$master getName]] || [$master getType] eq "BLOCK"} {
                        lappend ends "[$load_inst getName]/[[$load getMTerm] getName]"
                    } elseif {![dict exists $seen [$load_inst getName]]} {
                        dict set seen [$load_inst getName] 1
                        lappend next $load_inst
                    }
                }
                foreach bterm [$net getBTerms] {
                    lappend ends "port:[$bterm getName]"
                }
            }
        }
        set front $next
    }
    return $ends
}

# List each delay cell with what it serves
set out [open $::env(DELAY_LIST) w]
set count 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_dlygate* $master]} {
        puts $out "[$inst getName]\t$master\t[join [endpoints $inst] { }]"
        incr count
    }
}
close $out
puts "delay cells: $count listed"
