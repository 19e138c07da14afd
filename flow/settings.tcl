# Layout settings

# Cell views at the slow corner, as the sign-off reads them: the flow
# platform's LEF and Liberty of the kit's cells, and the kit's SRAM views
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist
set flow_dir $::env(FLOW_DIR)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$sram_master.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Keep the technology LEF's cut resistances, in ohms
set cut_resistance {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} {
        dict set cut_resistance [$layer getName] [$layer getResistance]
    }
}
read_liberty $kit/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib

# Floorplan. The die and core boxes were sized at the RTL freeze for 56%
# utilization and stay fixed, because chip integration reserves the outline.
set site CoreSite
set row_height 3.78
set site_width 0.48
set target_density 0.56
set die_aspect 1.5
set die_box {0 0 2081.28 1387.26}
set core_box {7.68 7.56 2073.60 1379.70}
set sram_halo 20.16

# Keep the two middle SRAM rows two cell rows apart. Each SRAM's NWell and
# Metal4 reach its top edge and its Metal2 stops 0.03 um short of it, so
# rows that abut break the kit's NWell and Metal2 spacing rules. Two rows
# also keep the SRAMs' supply grids, each 2 um around its SRAM, apart.
set sram_gap 7.56
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4

# Columns and pins of release 1.3's floorplan, which the chip was planned on
set column_widths {west 384.00 east 109.44}
set pin_places flow/pins-htd.tcl

# Routing layers, Metal1 to TopMetal1
set signal_layers Metal1-TopMetal1

# Placement
set place_density 0.62
set fanout_group 8
set fanout_buffer sg13g2_buf_4
set dont_use_cells {sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp sg13g2_dlygate4sd* sg13g2_sighold sg13g2_lgcp_1 sg13g2_ebufn_* sg13g2_einvn_*}

# Scan
set scan_chains 8
set lockup_master sg13g2_dllrq_1

# Spare cells: the kinds of one group, by name, cell and count, one group in
# each square of the grid that holds rows, more groups over the units where
# a change is likeliest and one at each listed port group, and the total
set spare_kinds {nand2 sg13g2_nand2_1 2 nor2 sg13g2_nor2_1 2 inv sg13g2_inv_1 2 a21oi sg13g2_a21oi_1 1 o21ai sg13g2_o21ai_1 1 mux2 sg13g2_mux2_1 1 xor2 sg13g2_xor2_1 1 buf2 sg13g2_buf_2 1 buf8 sg13g2_buf_8 1 dff sg13g2_dfrbp_1 2}
set spare_pitch 180.0
set spare_units {u_collect 8 u_seq 3 u_score 2 u_cfg 1}
set spare_ports {scr_*}
set spare_groups 79
set spare_distance 200.0

# A derivative's own settings, such as its outline, override these
if {[info exists ::env(DESIGN)] && $::env(DESIGN) ne "htd"} {
    source flow/$::env(DESIGN).tcl
}
