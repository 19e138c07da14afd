# Abstract of the block

read_db $::env(FLOW_DIR)/final.odb

# Block each layer in use over the whole die, Metal1 to TopMetal1, around
# the pins
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
