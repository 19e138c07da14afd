# Hopsack-HTD detector, eight-lane derivative (htd8): the specification's limits.
# The same clocks, modes, ports and budgets as htd, with the eight planned
# lanes. Its outline comes from 56% utilization at its own synthesis (3:2).

kind = "block"
kit = "ihp-sg13g2"

# ceiling: twice the planned 32,000 standard cells, which were estimated for eight lanes
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[timing]
# ring-to-core crossings and asynchronous inputs settle within one core period
max_delay_ns = 8.333

# core clock, 120 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

# configuration ring clock, 25 MHz, asynchronous to clk
[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

# scan shift, 25 MHz on both clock ports
[[timing.clock]]
name = ["ring_clk"]
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

[[timing.clock]]
name = ["clk"]
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# sample port, west; the sensor interface abuts
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

# score port, east; the formatter is across the die
[[timing.port]]
name = ["scr_*"]
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

# configuration ring, north
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

# every port while shifting at 25 MHz, scan and test ports included (north)
[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

# drivers and loads of every port, clocks included
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

# throughput: 32,000 cycles a 128-pixel block with eight lanes, scaling with the lane count
[[goal]]
figure = "block_cycles_x_lanes"
value = "bench_block_cycles * bench_lanes"
max = 256000

# lanes: the eight planned lanes
[[goal]]
figure = "bench_lanes"
min = 8
max = 8

# outline, fixed from htd8's trial netlist: 2228.64 x 1485.54 um (3:2) from 56% utilization
[[goal]]
figure = "die_area_um2"
max = 3310800
