# Floorplan

source flow/settings.tcl
read_verilog $flow_dir/synth.v
link_design htd
read_sdc constraints/func.sdc
source flow/parasitics.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count the cell area of each region, every flip-flop as its scan equivalent
set scan_equivalent {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set west_units {u_sample u_collect u_seq u_factor u_rsqrt u_rst_sync}
set east_units {u_score u_ring u_cfg u_ring_rst_sync}
set region_area [dict create west 0.0 east 0.0 lanes 0.0]
set sram_area 0.0
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $sram_master} {
        lappend srams $inst
        set sram_area [expr {$sram_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        continue
    }
    if {[dict exists $scan_equivalent [$master getName]]} {
        set master [$db findMaster [dict get $scan_equivalent [$master getName]]]
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set unit [lindex [split [$inst getName] .] 0]
    if {$unit in $west_units} {
        dict set region_area west [expr {[dict get $region_area west] + $area}]
    } elseif {$unit in $east_units} {
        dict set region_area east [expr {[dict get $region_area east] + $area}]
    } else {
        dict set region_area lanes [expr {[dict get $region_area lanes] + $area}]
    }
}
if {[llength $srams] != 8} {
    error "floorplan: found [llength $srams] instances of $sram_master, expected 8"
}
set cell_area [tcl::mathop::+ {*}[dict values $region_area]]

# Report the utilization at the fixed outline
lassign $core_box core_x0 core_y0 core_x1 core_y1
lassign $die_box die_x0 die_y0 die_width die_height
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set density [expr {$cell_area / ($core_width * $core_height - $sram_area)}]
puts [format "floorplan: cells %.0f um2 (flip-flops as scan), SRAMs %.0f um2" $cell_area $sram_area]
puts [format "floorplan: core %.2f x %.2f um = %.0f um2, cell density %.3f (target %.2f)" \
    $core_width $core_height [expr {$core_width * $core_height}] $density $target_density]

# Core and die
initialize_floorplan -site $site -die_area $die_box -core_area $core_box

# Make tracks as the kit lists them
set tracks [open $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/sg13g2_stdcell/tracks.info]
foreach line [split [read $tracks] \n] {
    if {[llength $line] != 4} continue
    lassign $line layer axis offset pitch
    dict set track_info $layer $axis [list $offset $pitch]
}
close $tracks
dict for {layer axes} $track_info {
    lassign [dict get $axes X] x_offset x_pitch
    lassign [dict get $axes Y] y_offset y_pitch
    make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}

# Size the side columns from their own cells at the density that the whole
# reaches over its rows. The SRAM halos take rows from the columns' inner
# edges and from both sides of every channel.
set sram_width [expr {[[[lindex $srams 0] getMaster] getWidth] / double($dbu)}]
set sram_height [expr {[[[lindex $srams 0] getMaster] getHeight] / double($dbu)}]
set halo_rows [expr {4 * ($sram_height + $sram_halo)}]
set row_space [expr {$core_width * $core_height - 8 * ($sram_width + 2 * $sram_halo) * ($sram_height + $sram_halo)}]
set row_density [expr {$cell_area / $row_space}]
set west_width [expr {([dict get $region_area west] / $row_density + $sram_halo * $halo_rows) / $core_height}]
set west_width [expr {round($west_width / $site_width) * $site_width}]
set east_width [expr {([dict get $region_area east] / $row_density + $sram_halo * $halo_rows) / $core_height}]
set east_width [expr {round($east_width / $site_width) * $site_width}]

# Hold the columns at the widths of the released floorplan where the settings
# give them, so that the SRAMs, rows and grid keep their places when the
# synthesized area moves by a site or two
if {[info exists column_widths]} {
    puts [format "floorplan: columns from the cells west %.2f um, east %.2f um, held at west %.2f um, east %.2f um" \
        $west_width $east_width [dict get $column_widths west] [dict get $column_widths east]]
    set west_width [dict get $column_widths west]
    set east_width [dict get $column_widths east]
}
set centre_width [expr {$core_width - 2 * $sram_width - $west_width - $east_width}]
set channel_height [expr {($core_height - 4 * $sram_height - $sram_gap) / 2}]
if {$centre_width < 3 * $sram_halo || $channel_height < 3 * $sram_halo} {
    error [format "floorplan: centre column %.1f um or channel %.1f um is too narrow" $centre_width $channel_height]
}

# Place the SRAMs in four rows of two around the centre column. Each lane
# channel lies between a row with its pins down and a row with its pins up,
# and the two middle rows stand back to back. Banks 0 to 3 face the north
# channel and 4 to 7 the south one; each pair of banks faces itself across
# one side of its channel, so that a lane that owns two banks holds a
# quarter of the channel, and one that owns a single bank half of that.
# The middle rows stand sram_gap apart.
set left_x [expr {$core_x0 + $west_width}]
set right_x [expr {$left_x + $sram_width + $centre_width}]
set row_y [list \
    [expr {$core_y1 - $sram_height}] \
    [expr {$core_y0 + $sram_height + round($channel_height / $row_height) * $row_height + $sram_height + $sram_gap}] \
    [expr {$core_y0 + $sram_height + round($channel_height / $row_height) * $row_height}] \
    $core_y0]
set row_orient {R0 MX R0 MX}
foreach inst $srams {
    if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
        error "floorplan: no bank index in [$inst getName]"
    }
    set row [expr {2 * ($bank / 4) + $bank % 2}]
    set x [expr {($bank / 2) % 2 ? $right_x : $left_x}]
    place_macro -macro_name [$inst getName] -location [list $x [lindex $row_y $row]] \
        -orientation [lindex $row_orient $row] -exact
    $inst setPlacementStatus FIRM
}

# Keep the rows clear of the SRAMs by a halo
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# Place the pins on their edges: samples west at the operand bus source,
# scores east, clock and reset west, ring and scan north above the side columns
set middle_y [expr {($core_y0 + $core_y1) / 2}]
set pin_pitch 2.52
proc edge_span {centre count pitch} {
    set half [expr {($count + 4) * $pitch / 2}]
    return "[expr {$centre - $half}]-[expr {$centre + $half}]"
}
set sample_pins [get_ports {smp_*}]
set score_pins [get_ports {scr_*}]
set core_pins [get_ports {clk rst_n}]
set ring_pins [get_ports {ring_*}]
set scan_in_pins [get_ports {scan_mode scan_en scan_in[*]}]
set scan_out_pins [get_ports {scan_out[*]}]
if {[info exists pin_places]} {
    # Keep the released pin places, which the chip has wired to
    source $pin_places
    set placed 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] eq "SIGNAL" && [$bterm getFirstPinPlacementStatus] ne "NONE"} {
            incr placed
        }
    }
    set ports [llength [concat $sample_pins $score_pins $core_pins $ring_pins $scan_in_pins $scan_out_pins]]
    if {$placed != $ports} {
        error "floorplan: $pin_places placed $placed of the $ports signal pins"
    }
} else {
    set_io_pin_constraint -pin_names $sample_pins -region left:[edge_span $middle_y [llength $sample_pins] $pin_pitch]
    set_io_pin_constraint -pin_names $core_pins \
        -region left:[edge_span [expr {$middle_y + 40 * $pin_pitch}] [llength $core_pins] $pin_pitch]
    set_io_pin_constraint -pin_names $score_pins -region right:[edge_span $middle_y [llength $score_pins] $pin_pitch]
    set west_middle [expr {$core_x0 + $west_width / 2}]
    set east_middle [expr {$core_x1 - $east_width / 2}]
    set_io_pin_constraint -pin_names $scan_in_pins -region top:[edge_span $west_middle [llength $scan_in_pins] $pin_pitch]
    set_io_pin_constraint -pin_names [concat $ring_pins $scan_out_pins] \
        -region top:[edge_span $east_middle [expr {[llength $ring_pins] + [llength $scan_out_pins]}] $pin_pitch]
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance $pin_pitch
}

# Report the regions over the rows that remain
set left_edge [expr {$left_x * $dbu}]
set right_edge [expr {($right_x + $sram_width) * $dbu}]
set row_area [dict create west 0.0 east 0.0 lanes 0.0]
foreach row [$block getRows] {
    set box [$row getBBox]
    set height [expr {[$box yMax] - [$box yMin]}]
    foreach {name low high} [list west -1e12 $left_edge lanes $left_edge $right_edge east $right_edge 1e12] {
        set length [expr {max(0, min([$box xMax], $high) - max([$box xMin], $low))}]
        dict set row_area $name [expr {[dict get $row_area $name] + $length * $height / double($dbu * $dbu)}]
    }
}
set lines {}
lappend lines [format "core %.2f x %.2f um, area %.0f um2, die %.2f x %.2f um" \
    $core_width $core_height [expr {$core_width * $core_height}] $die_width $die_height]
lappend lines [format "SRAMs %.0f um2, cells %.0f um2 with scan flip-flops, %.3f of the core less the SRAMs" \
    $sram_area $cell_area $density]
lappend lines [format "%-8s %10s %12s %12s %8s" region "width um" "cells um2" "rows um2" density]
foreach {name width} [list west $west_width lanes $centre_width east $east_width] {
    set area [dict get $region_area $name]
    set rows [dict get $row_area $name]
    lappend lines [format "%-8s %10.2f %12.0f %12.0f %8.3f" $name $width $area $rows [expr {$area / $rows}]]
}
lappend lines [format "channel height %.2f um, centre column %.2f um, SRAM halo %.2f um, middle rows %.2f um apart" \
    $channel_height $centre_width $sram_halo $sram_gap]
set report [open $flow_dir/floorplan.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

write_db $flow_dir/floorplan.odb
write_def $flow_dir/floorplan.def
