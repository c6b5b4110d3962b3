# Culiacan-MF top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 24000                      # twice the top's own estimate of 12,000 cells

[timing]
max_delay_ns = 1.0                 # reset inputs and the sensor's droop alert into their synchronizers

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "axil_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "sns_clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# west edge: input stream
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# east edge: output stream
[[timing.port]]
name = "m_seq_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# north edge: AXI4-Lite registers
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# scan shift: every port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[limits]
ir_drop_pct = 1.6                  # top's share of the 2% static drop; each partition has 0.4%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.mf_sensor = 0.6           # from its own supply net VDD_SNS

[[goal]]
figure = "bench_bytes_per_kcycle"  # FIGURE bytes_per_kcycle from the workload run
min = 4000

[[goal]]
figure = "bench_latency_max_cycles"  # last byte of a sequence in at the west edge to its record out at the east edge
max = 16

[[goal]]
figure = "bench_droop_ready_cycles"  # droop alert to s_axis_tready low
max = 4

[[goal]]
figure = "die_area_um2"            # outline at RTL freeze: 515.376 x 259.74 um, the frozen partitions with 12 um channels and the spine
max = 133900
