# Culiacan-MF partition mf_bank: settings of both speed grades
design = "designs/mf_bank.json"

# Kit macros, with the project's behavioural models
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# The sensor stands in the rest of the top, which the testbench runs
[[macro]]
name = "mf_sensor"
lef = "views/mf_sensor/mf_sensor.lef"
lib = { slow = "views/mf_sensor/mf_sensor_ss.lib", typical = "views/mf_sensor/mf_sensor_tt.lib", fast = "views/mf_sensor/mf_sensor_ff.lib" }
model = ["views/mf_sensor/mf_sensor.v"]

[files]
synth = "build/mf_bank/synth/mf_bank.v"
def = "build/mf_bank/final/mf_bank.def"
gds = "build/mf_bank/final/mf_bank.gds"

# Port budgets of the partition. Every port is registered at the partition's
# edge, so the budget leaves the top's wire most of the cycle. The "*"
# figures of func are the first budgets, those of shift the lowest derived
# ones. The named entries below tighten them in each mode. A named entry
# can only lower the minimum of "*", so "*" carries 30 ps, the largest hold budget (lkp_*), and the
# other ports' SDC minimum of 0 lies below it.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.03, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.03, 0.44]
output_ns = [0.0, 0.75]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Derived budgets, func: the worst arrival (inputs) or need (outputs) of
# flat timing on the routed top and partitions, over the four bank
# instances at SS and FF, port by port, from the mean clock arrival at the
# bank's registers, plus 50 ps, rounded up to 10 ps, and at least 550 ps.
# ww_data keeps 27 ps for the top so that the bank has room in a 909 ps
# cycle (doc/timing.rst). rst_n (worst 0.40 ns) and the
# scan ports (untimed in func) keep "*". The minimum of each bus is the
# hold budget of the SDCs: the top delivers it at least that late, so that
# its hold padding stands once at the top's drivers and not at every bank
# (runs/hold_budgets.rst).
[[timing.port]]
name = "lkp_*"
modes = ["func"]
input_ns = [0.03, 0.68]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ww_line*"
modes = ["func"]
input_ns = [0.02, 0.69]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ww_group*"
modes = ["func"]
input_ns = [0.02, 0.69]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ww_data*"
modes = ["func"]
input_ns = [0.02, 0.68]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ww_*"
modes = ["func"]
input_ns = [0.02, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "la_count*"
modes = ["func"]
input_ns = [0.02, 0.66]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "la_group*"
modes = ["func"]
input_ns = [0.02, 0.66]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "la_data*"
modes = ["func"]
input_ns = [0.02, 0.66]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "la_*"
modes = ["func"]
input_ns = [0.02, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# The results need up to 653.1 ps after the pin on the release 2.0 top.
# 700 ps leaves the top 47 ps and the bank room in a 909 ps cycle
# (doc/timing.rst).
[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 0.70]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Derived budgets, shift: taken the same way from flat timing in shift.
# "*" holds the lowest of them, rst_n in and res_ out, and the scan ports
# carry the top's own 2.0 ns port delays.
[[timing.port]]
name = "lkp_*"
modes = ["shift"]
input_ns = [0.03, 0.62]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ww_*"
modes = ["shift"]
input_ns = [0.02, 0.70]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "la_*"
modes = ["shift"]
input_ns = [0.02, 0.69]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.50]
output_ns = [0.0, 2.53]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow after synthesis"
