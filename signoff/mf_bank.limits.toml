# Culiacan-MF partition mf_bank: limits from the specification
kind = "block"
kit = "asap7"
cells = 42000                      # twice the partition's estimate of 21,000 cells

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[limits]
ir_drop_pct = 0.4                  # partition's share of the 2% static drop; the top has 1.6%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_64x256 = 4.0
macro_mw.fakeregfile_128x64 = 2.0

[[goal]]
figure = "die_area_um2"            # outline at RTL freeze for 54% utilization: 189.0 x 99.9 um
max = 18900
