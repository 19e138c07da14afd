# Power grid

source flow/settings.tcl
read_db $flow_dir/scan.odb

# Connect the supply pins of cells and SRAMs
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: Metal1 rails under TopMetal1 straps, which are the block's
# supply pins and meet the chip grid on TopMetal2. Each strap reaches the
# rails through a stack of vias that blocks Metal2 to Metal5 over every rail,
# so the straps stand 151.2 um apart: at 75.6 um the stacks left 46 gcell
# edges short of tracks after placement, at 151.2 um two.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 151.2 -offset 20.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid: Metal5 straps across the Metal4 supply pins, tied to TopMetal1
define_pdn_grid -name sram -macro -cells $sram_master -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width 4.0 -spacing 4.0 -pitch 27.0 -offset 8.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Stop on any supply pin that is not on its net, or a grid in pieces
source flow/check_supply.tcl
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $flow_dir/pdn.odb
write_def $flow_dir/pdn.def
