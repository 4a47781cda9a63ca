# Morlaix-SIL request slice (hardened, placed eight times), 1 GHz speed grade
kind = "block"
kit = "asap7"

# planned 24,000 cells with OPEN_ROWS = 4; ceiling at twice that
cells = 48000

# 3% per rail at 1.25 times peak power is 2.4% at peak; the slice's share
[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# peak load: 3.0 mW per SRAM
[power]
macro_mw.fakeregfile_128x64 = 3.0

[[timing.clock]]
name = "clk_mp"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# outline at RTL freeze: 55.08 x 198.45 um, the core at 53% utilization
[[goal]]
figure = "die_area_um2"
max = 10935
