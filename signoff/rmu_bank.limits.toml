# Ammannia-RMU merge bank: the specification's limits for the hardened bank partition
kind = "block"
kit = "asap7"

# twice the planned 22,000 cells of one bank
cells = 44000

[limits]
# 3% per rail at 1.25 times the memory BIST draw is 2.4% at the draw itself; the bank takes 0.5 of it
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
# The specification models each macro at 2 mW during memory BIST. Sign-off adds this figure to the
# macro's own Liberty power, which already comes to about 5.9 mW a macro at the BIST rate, so the model
# stays above 2 mW. The command takes only a figure above zero, so the least one is given.
macro_mw.fakeregfile_128x64 = 0.001

[[timing.clock]]
name = "clk"
modes = ["func", "capture", "mbist"]
period_ns = 0.943
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# outline at RTL freeze: 114.0 x 77.0 um, the bank at 54% utilization
[[goal]]
figure = "die_area_um2"
max = 8800
