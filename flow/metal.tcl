# Metal-only change

source flow/scenes.tcl
read_db $::env(METAL_BASE)
set ::clock_tree_built 1
read_mode func
read_mode scan_shift
source flow/parasitics.tcl
set block [ord::get_db_block]

# Route on the layers and with the adjustments of the base layout, whose
# wires stay where they are. The change's own wires are held to its top
# layer below.
set_routing_layers -signal $signal_layers -clock $signal_layers
set_global_routing_layer_adjustment Metal1 0.65
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 1.0

# Record every cell's master and place, to show afterwards that none moved
proc cell_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        lappend places "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    return [lsort $places]
}
set places_before [cell_places]
time_extracted metal_base
set base_summary [scene_summary]
puts "metal: base layout\n$base_summary"

# Connect the change. Each line names a pin of a spare cell, or a data pin of
# a register of the base layout, and the net it moves to; a net that the
# base layout lacks is made. The pin's old net is routed again with it.
source $::env(METAL_CHANGE)
set top_layer $::env(METAL_TOP_LAYER)
set touched {}
set lost {}
set moved 0
global_route -start_incremental
foreach {inst_name pin_name net_name} $metal_change {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "metal: no cell $inst_name"
    }
    set pin [$inst findITerm $pin_name]
    if {$pin eq "NULL"} {
        error "metal: no pin $pin_name on $inst_name"
    }
    if {![string match spare_g* $inst_name] && ![$pin isInputSignal]} {
        error "metal: $inst_name/$pin_name is not an input of a base cell"
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        puts "metal: new net $net_name"
    }
    set old [$pin getNet]
    if {$old eq $net} {
        error "metal: $inst_name/$pin_name is on $net_name already"
    }

    # Free a spare's pins for the change, and hold the spare again after
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {$old ne "NULL"} {
        lappend touched [$old getName]
        lappend lost [$old getName]
        set old_kept [$old isDoNotTouch]
        $old setDoNotTouch 0
        $pin disconnect
        $old setDoNotTouch $old_kept
    }
    set net_kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $pin connect $net
    $net setDoNotTouch $net_kept
    $inst setDoNotTouch $kept
    lappend touched $net_name
    incr moved
    puts "metal: $inst_name/$pin_name from [expr {$old eq "NULL" ? "no net" : [$old getName]}] to $net_name"
}
# A net that lost a pin loses its wires; one that only gained a pin keeps
# them, and the router joins the new pin to them
set touched [lsort -unique $touched]
foreach name [lsort -unique $lost] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "metal: $moved pins moved, [llength $touched] nets to route again: [join $touched {, }]"

# Tell whether a net has a wire or via above the top layer of the change
proc wire_above {net} {
    set top_level [[[ord::get_db_tech] findLayer $::top_layer] getRoutingLevel]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != 12} {
        if {$op == 6} {
            set layer [[$decoder getBlockVia] getTopLayer]
        } elseif {$op == 7} {
            set layer [[$decoder getTechVia] getTopLayer]
        } else {
            set layer [$decoder getLayer]
        }
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
            return 1
        }
    }
    return 0
}

# Hold the touched nets to the change's top layer. A net whose base wires
# reach above it is left free, because the router would give it a whole new
# route on the lower layers and so change the upper masks as well.
source tools/net_layers.tcl
set limited {}
foreach name $touched {
    if {[wire_above [$block findNet $name]]} {
        puts "metal: $name has wires above $top_layer and is not held to it"
    } else {
        lappend limited $name
    }
}
limit_net_layers $limited Metal1 $top_layer
puts "metal: [llength $limited] nets held to Metal1-$top_layer"

global_route -end_incremental -congestion_report_file $flow_dir/metal_congestion.rpt

# Fix every other net's wires where they are, since the router otherwise
# moves sound wires to make way. Where a touched net still meets one, as at
# a spare pin under another net's wire, that net alone is freed and the
# route goes on, up to three times.
set held {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getName] in $touched || [$net getWire] eq "NULL"} continue
    if {[$net getWireType] ne "FIXED"} {
        dict set held [$net getName] [$net getWireType]
        $net setWireType FIXED
    }
}
set aside {}
for {set round 1} {$round <= 3} {incr round} {
    detailed_route -output_drc $flow_dir/metal_drc.rpt -droute_end_iter 64 -verbose 1
    set report [open $flow_dir/metal_drc.rpt]
    set blocking {}
    foreach {match name} [regexp -all -inline {net:(\S+)} [read $report]] {
        set name [string map {\\ ""} $name]
        if {$name ni $touched && $name ni $aside && $name ni $blocking && [dict exists $held $name]} {
            lappend blocking $name
        }
    }
    close $report
    if {![llength $blocking]} break
    puts "metal: round $round, freeing [join $blocking {, }] to make way"
    foreach name $blocking {
        [$block findNet $name] setWireType [dict get $held $name]
        if {![wire_above [$block findNet $name]]} {
            limit_net_layers [list $name] Metal1 $top_layer
        }
        lappend aside $name
    }
}
dict for {name type} $held {
    [$block findNet $name] setWireType $type
}
set listing [open $flow_dir/metal_nets.txt w]
puts $listing [join [concat $touched $aside] \n]
close $listing

# Check that no cell moved, changed or was added or removed
if {[cell_places] ne $places_before} {
    error "metal: the cells differ from the base layout's"
}

# Check the changed design
source flow/final_checks.tcl
set antennas [check_routed]

# Check the spares, those in use by the net they serve
set in_use {}
foreach {inst_name pin_name net_name} $metal_change {
    if {![string match spare_g* $inst_name] || [dict exists $in_use $inst_name]} continue
    set served ""
    foreach pin [[$block findInst $inst_name] getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            set served [[$pin getNet] getName]
        }
    }
    dict set in_use $inst_name $served
}
source flow/spare_check.tcl
set spare_line [check_spares $in_use]

# Save it
set markers [save_final]

# Write the parasitics with their couplings, and time the changed design at
# every scene beside the base layout
time_extracted final
with_output_to_variable area {report_design_area}
set summary "base layout, extracted\n$base_summary\n\nchanged and extracted\n[scene_summary]\n\n"
append summary "pins moved $moved, nets routed again [llength $touched], nets moved aside [llength $aside] ([join $aside {, }])\n"
append summary "router markers $markers, antenna violations $antennas\n$spare_line\n$area"
write_timing_reports final $summary
if {$markers || $antennas} {
    error "metal: $markers router markers and $antennas antenna violations"
}
