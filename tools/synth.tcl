# Synthesis of htd

set out $::env(FLOW_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Read the slow corner, cells first since they set the units
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef

# Keep fill, decap, antenna and hold cells for layout, and scan and latch
# cells out of inference. Scan flip-flops replace the plain ones in layout.
set_dont_use {sg13g2_IOPad* sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp sg13g2_dlygate4sd* sg13g2_sighold sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# Registers pair one to one with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep every module so that cell names carry their unit, but optimise across
set_keep_hierarchy -all -across

# Take the RTL's own lane count unless one is given
if {$::env(LANES) ne ""} {
    read_rtl -top htd -parameter LANES=$::env(LANES) {*}$::env(RTL_FILES)
} else {
    read_rtl -top htd {*}$::env(RTL_FILES)
}
read_sdc -read_dir $::env(SIGNOFF_HOME) $::env(SDC)

set_thread_count $::env(THREADS)
synthesize -stages $out/synth_stages

report_results > $out/synth_results.rpt
report_estimate -path_count 4 > $out/synth_estimate.rpt
report_checks -path_count 20 > $out/synth_paths.rpt
report_cell_usage -flat > $out/synth_cells.rpt
report_check_types > $out/synth_electrical.rpt
write_register_record -flat $out/synth_registers.tsv
write_netlist -flat -paths $out/synth.v
