# Cell views of one corner

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
set level $::env(VIEW_LEVEL)
set cell $::env(VIEW_CELL)

# Read the cells and the SRAM at this corner alone. With several corners in
# one session a timing model takes the slow corner's clock delays at every
# corner, which hides hold misses at the top.
set cell_corners {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C}
set sram_corners {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C}
read_liberty $platform/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
read_liberty $kit/sg13g2_sram/lib/${sram_master}_[dict get $sram_corners $corner].lib
