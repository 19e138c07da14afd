# Worst setup paths with their nets

# Read the sign-off's own database and slow-corner extraction
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set signoff_out $::env(SPEED_SIGNOFF)
set out $::env(SPEED_DIR)
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $signoff_out/layout/final.odb
read_spef $signoff_out/parasitics/slow_1p08V_125C.spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# Write the constraints as read and the paths, with their input pins
file mkdir $out
write_sdc -no_timestamp -digits 6 $out/effective.sdc
report_checks -path_delay max -group_path_count $::env(SPEED_COUNT) -format full_clock_expanded \
    -fields {input_pin slew cap fanout} -digits 4 > $out/setup.rpt
puts "speed paths: $out/setup.rpt"
