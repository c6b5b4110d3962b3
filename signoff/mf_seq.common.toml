# Culiacan-MF partition mf_seq: settings of both speed grades
design = "designs/mf_seq.json"

# Kit macro, with the project's behavioural model
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

# Macros in the rest of the top, which the testbench runs
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "mf_sensor"
lef = "views/mf_sensor/mf_sensor.lef"
lib = { slow = "views/mf_sensor/mf_sensor_ss.lib", typical = "views/mf_sensor/mf_sensor_tt.lib", fast = "views/mf_sensor/mf_sensor_ff.lib" }
model = ["views/mf_sensor/mf_sensor.v"]

[files]
synth = "build/mf_seq/synth/mf_seq.v"
def = "build/mf_seq/final/mf_seq.def"
gds = "build/mf_seq/final/mf_seq.gds"

# Port budgets of the partition. Every port is registered at the partition's
# edge, so the budget leaves the top's wire most of the cycle. The "*"
# figures of func are the first budgets, those of shift the lowest derived
# ones. The named entries below tighten them in each mode. A named entry
# can only lower the minimum of "*", so "*" carries 80 ps, the largest hold budget (ww_*, la_*), and the
# other ports' SDC minimum of 0 lies below it.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.08, 0.40]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.08, 0.35]
output_ns = [0.0, 0.51]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Derived budgets, func: the worst arrival (inputs) or need (outputs) of
# flat timing on the routed release 2.0 top and partitions, port by port, at
# SS and FF, from the mean clock arrival at the sequencer's registers, plus
# 50 ps, rounded up to 10 ps, and at least 550 ps. Where that left the
# partition too little of a 909 ps cycle (ww_data, la_data, res0, res2,
# m_seq_ready), the top keeps less margin (doc/timing.rst). rst_n gets
# 400 ps (worst arrival 322 ps), which "*" allows, and cr_count keeps "*".
# The minimum of each input bus is the hold budget of the SDCs, as for the
# banks (runs/hold_budgets.rst).
[[timing.port]]
name = "ww_line*"
modes = ["func"]
input_ns = [0.08, 0.69]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ww_group*"
modes = ["func"]
input_ns = [0.08, 0.69]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ww_data*"
modes = ["func"]
input_ns = [0.08, 0.74]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "la_count*"
modes = ["func"]
input_ns = [0.08, 0.62]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "la_group*"
modes = ["func"]
input_ns = [0.08, 0.72]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "la_data*"
modes = ["func"]
input_ns = [0.08, 0.73]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "res0_*"
modes = ["func"]
input_ns = [0.07, 0.74]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "res2_*"
modes = ["func"]
input_ns = [0.07, 0.76]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "res*"
modes = ["func"]
input_ns = [0.07, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# The m_seq_ figures carry the top's own port delays (450 ps in, 400 ps
# out). m_seq_ready reaches u_seq after the top's hold padding for its
# budget of 0, which took it to 623.1 ps in one build and 602.2 ps in
# release 2.0. It enables the output stage's clock gate, which the tree
# clocks about 150 ps ahead of the registers. At 909 ps that gate missed
# setup at global route by 27.9 ps with 630 ps and by 28.6 ps with 610 ps,
# so its maximum is 580 ps, and the top must deliver it 22 ps earlier than
# in release 2.0, where it passed a hold buffer and a long BUFx2 wire.
[[timing.port]]
name = "m_seq_*"
modes = ["func"]
input_ns = [0.0, 0.58]
output_ns = [0.0, 0.69]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# scan_in reaches the first flop's SI, which func times as well
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.61]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Derived budgets, shift: taken the same way from flat timing in shift.
# "*" holds the lowest of them, rst_n in and cr_count out, and the east
# and scan ports carry the top's own 2.0 ns port delays.
[[timing.port]]
name = "ww_*"
modes = ["shift"]
input_ns = [0.08, 0.77]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "la_*"
modes = ["shift"]
input_ns = [0.08, 0.78]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "res*"
modes = ["shift"]
input_ns = [0.07, 0.78]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "m_seq_*"
modes = ["shift"]
input_ns = [0.0, 2.20]
output_ns = [0.0, 2.29]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.54]
output_ns = [0.0, 2.58]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow after synthesis"

# The match length never exceeds 32, so the upper bits of its 13-bit record
# field are zero, and bit 39 of the record is reserved as zero
[[allow]]
what = "constant_output"
names = ["m_seq_rec[19]", "m_seq_rec[20]", "m_seq_rec[21]", "m_seq_rec[22]", "m_seq_rec[23]", "m_seq_rec[24]", "m_seq_rec[25]", "m_seq_rec[39]"]
reason = "match length is at most 32, so record bits 25:19 are zero, and bit 39 is reserved as zero"
