# Ammannia-RMU merge bank: the specification's limits for the hardened bank partition
kind = "block"
kit = "asap7"

# twice the planned 22,000 cells of one bank
cells = 44000

[limits]
# 3% per rail at 1.25 times the memory BIST draw is 2.4% at the draw itself; the bank takes 0.8 of it
ir_drop_pct = 0.8

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
# each macro is modeled at 2 mW during memory BIST
macro_mw.fakeregfile_128x64 = 2.0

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
