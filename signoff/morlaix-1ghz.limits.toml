# Morlaix-SIL top level, 1 GHz speed grade
kind = "block"
kit = "asap7"

# planned 14,000 cells of its own; ceiling at twice that
cells = 28000

# 3% per rail at 1.25 times peak power is 2.4% at peak; the top's share
[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "clk_mp"
modes = ["func", "off"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_reg"
modes = ["func", "off"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# L2 ports, north edge: far side of the die
[[timing.port]]
name = "l2_*"
modes = ["func", "off"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# channel ports, south edge: the controllers abut
[[timing.port]]
name = "ch_*"
modes = ["func", "off"]
input_ns = [0.0, 0.39]
output_ns = [0.0, 0.39]

# register port and power controls, west edge
[[timing.port]]
name = "reg_*"
modes = ["func", "off"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "pwr_*"
modes = ["func", "off"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# sustained throughput on the peak workload (FIGURE throughput_pct)
[[goal]]
figure = "bench_throughput_pct"
min = 90

# outline at RTL freeze: 534.38 x 267.30 um, a 2:1 die sized from slices at 53% utilization
[[goal]]
figure = "die_area_um2"
max = 142850
