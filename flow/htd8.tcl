# Layout settings of the eight-lane derivative htd8

# Outline, fixed at its trial netlist for 56% utilization (specification, Floorplan)
set die_box {0 0 2228.64 1485.54}
set core_box {7.68 7.56 2220.96 1477.98}
set column_widths {west 367.68 east 103.68}
set pin_places flow/pins-htd8.tcl

# Spare cells on a grid sized for 2% of htd8's cell area
set spare_pitch 175.0
set spare_groups 95
