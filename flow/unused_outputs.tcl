# Cells that drive nothing

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_def $::env(UNUSED_DEF)
set block [ord::get_db_block]

# List every cell with outputs, none of them loaded. Spares are planned with
# open outputs, and fill, taps and diodes have none.
set checked 0
set unused 0
foreach inst [$block getInsts] {
    if {[string match spare_g* [$inst getName]]} {
        continue
    }
    set outputs 0
    set loaded 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        incr outputs
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set loads [llength [$net getBTerms]]
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                incr loads
            }
        }
        if {$loads} {
            incr loaded
        }
    }
    if {$outputs} {
        incr checked
        if {!$loaded} {
            puts "unused: [$inst getName] ([[$inst getMaster] getName]) drives nothing"
            incr unused
        }
    }
}
puts "unused: $unused of $checked cells with outputs drive nothing, spares left out"
if {$checked == 0 || $unused} {
    exit 1
}
