# Culiacan-MF partition mf_seq: limits from the specification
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

[[goal]]
figure = "die_area_um2"            # outline at RTL freeze for 54% utilization: 109.998 x 230.04 um
max = 25310
