# Scan chain stitching

set db [ord::get_db]
set block [ord::get_db_block]

# Find the clock port behind a flip-flop, through clock gates and buffers
proc clock_source {block inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        foreach port [$net getBTerms] {
            return [$port getName]
        }
        set driver NULL
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq "NULL"} break
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

# Sort the scan flip-flops by clock domain
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    switch [clock_source $block $inst] {
        clk { lappend core_flops $inst }
        ring_clk { lappend ring_flops $inst }
        default { error "stitch: no clock port found behind [$inst getName]" }
    }
}

# Order the flip-flops in columns, north to south and back, from west to east
set column_width 20.0
set dbu [$block getDbUnitsPerMicron]
proc column_order {flops column dbu} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set band [expr {int($x / ($column * $dbu))}]
        set key [expr {$band % 2 ? $y : -$y}]
        lappend keyed [list $band $key $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }]
}
set core_order [column_order $core_flops $column_width $dbu]
set ring_order [column_order $ring_flops $column_width $dbu]

# Split into chains that differ by one flip-flop at most. The last chain
# ends with the ring-domain flip-flops behind a lockup latch.
set total [expr {[llength $core_order] + [llength $ring_order]}]
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set length [expr {$total / $scan_chains + ($chain < $total % $scan_chains ? 1 : 0)}]
    if {$chain == $scan_chains - 1} {
        set length [expr {$length - [llength $ring_order]}]
        if {$length < 1} {
            error "stitch: the ring domain has more flip-flops than one chain holds"
        }
    }
    lappend chains [lrange $core_order $start [expr {$start + $length - 1}]]
    incr start $length
}
if {$start != [llength $core_order]} {
    error "stitch: $start of [llength $core_order] core flip-flops were taken into chains"
}

# Keep a synchronizer's first stage off the end of a chain
proc first_stage {inst} {
    return [string match *sync_first* [$inst getName]]
}
proc move_end {flops} {
    set last [lindex $flops end]
    if {![first_stage $last]} {
        return $flops
    }
    for {set index [expr {[llength $flops] - 2}]} {$index >= 0} {incr index -1} {
        set inst [lindex $flops $index]
        if {![first_stage $inst]} {
            puts "stitch: [$inst getName] moved behind [$last getName] to end its chain"
            return [linsert [lreplace $flops $index $index] end $inst]
        }
    }
    error "stitch: every flip-flop of a chain is a synchronizer's first stage"
}
set chains [lmap flops $chains { move_end $flops }]
set ring_order [move_end $ring_order]

# Connect one scan input to the output before it
proc scan_link {inst net} {
    set pin [$inst findITerm SCD]
    $pin disconnect
    $pin connect $net
}

# Take a scan output off its tie cell so that it can carry the chain's end
proc free_output {block name} {
    set port [$block findBTerm $name]
    set net [$port getNet]
    foreach pin [$net getITerms] {
        set cell [$pin getInst]
        if {![string match sg13g2_tie* [[$cell getMaster] getName]]} {
            error "stitch: $name is driven by [$cell getName], not by a tie cell"
        }
        odb::dbInst_destroy $cell
    }
    $port disconnect
    odb::dbNet_destroy $net
    return $port
}

# Stitch each chain from its scan input to its scan output
set lockup_count 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set flops [lindex $chains $chain]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $flops {
        scan_link $inst $net
        set net [[$inst findITerm Q] getNet]
    }
    if {$chain == $scan_chains - 1 && [llength $ring_order]} {
        set last [lindex $flops end]
        set latch [odb::dbInst_create $block [$db findMaster $lockup_master] scan_lockup]
        set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] scan_lockup_tie]
        set tie_net [odb::dbNet_create $block scan_lockup_reset_n]
        [$tie findITerm L_HI] connect $tie_net
        [$latch findITerm RESET_B] connect $tie_net
        [$latch findITerm GATE_N] connect [[$last findITerm CLK] getNet]
        [$latch findITerm D] connect $net
        set net [odb::dbNet_create $block scan_lockup_q]
        [$latch findITerm Q] connect $net
        lassign [$last getLocation] x y
        foreach cell [list $latch $tie] {
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
        }
        incr lockup_count
        foreach inst $ring_order {
            scan_link $inst $net
            set net [[$inst findITerm Q] getNet]
        }
        set flops [concat $flops $ring_order]
    }
    set port [free_output $block "scan_out\[$chain\]"]
    $port connect $net
    puts [format "stitch: chain %d holds %d flip-flops, from %s to %s" $chain [llength $flops] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
puts "stitch: [llength $core_order] core and [llength $ring_order] ring-domain flip-flops, $lockup_count lockup latch"
