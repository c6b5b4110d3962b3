# Culiacan-MF top level, release 1.1: the skipped-lookup counter as a
# functional ECO on the routed release 1.0 top (eco/)
include = ["signoff/culiacan_mf.limits.toml", "signoff/culiacan_mf.power.toml"]
name = "culiacan_mf-eco1"
design = "build/eco1/src/design.json"

# axil_clk is edge-aligned with clk and the crossings between them are timed
# as synchronous paths (sns_clk is generated from clk and belongs to it)
related_clocks = [["clk", "axil_clk"]]

# Window and hash macros of the kit, with the project's behavioural models
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# Hardened partitions, as their own layouts wrote them
[[macro]]
name = "mf_bank"
lef = "build/mf_bank/views/mf_bank.lef"
gds = "build/mf_bank/final/mf_bank.gds"
lib = { slow = "build/mf_bank/views/mf_bank_slow.lib", typical = "build/mf_bank/views/mf_bank_typical.lib", fast = "build/mf_bank/views/mf_bank_fast.lib" }

[[macro]]
name = "mf_seq"
lef = "build/mf_seq/views/mf_seq.lef"
gds = "build/mf_seq/final/mf_seq.gds"
lib = { slow = "build/mf_seq/views/mf_seq_slow.lib", typical = "build/mf_seq/views/mf_seq_typical.lib", fast = "build/mf_seq/views/mf_seq_fast.lib" }

# Thermal and droop sensor, a black box
[[macro]]
name = "mf_sensor"
lef = "views/mf_sensor/mf_sensor.lef"
lib = { slow = "views/mf_sensor/mf_sensor_ss.lib", typical = "views/mf_sensor/mf_sensor_tt.lib", fast = "views/mf_sensor/mf_sensor_ff.lib" }
model = ["views/mf_sensor/mf_sensor.v"]

# The bump feed points of the static drop (signoff/culiacan_mf.power.toml)
# are written by flow/scripts/report_bumps.tcl from the routed top.
[[rebuilt]]
committed = "signoff/culiacan_mf.power.toml"
built = "build/culiacan_mf/final/power_sources.toml"

[files]
synth = "build/eco1/synth/culiacan_mf.v"
def = "build/eco1/final/culiacan_mf.def"
gds = "build/eco1/final/culiacan_mf.gds"

# Timing modes
[[mode]]
name = "func"
sdc = ["constraints/culiacan_mf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/culiacan_mf_shift.sdc"]

# Ports that the specification's limits leave open in mode func: the clock
# and reset pins, and the scan pins, which are static there
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow after synthesis"

# The match length never exceeds 32, so the upper bits of its 13-bit record
# field are zero, and bit 39 of the record is reserved as zero. The top ties
# them itself.
[[allow]]
what = "constant_output"
names = ["m_seq_rec[19]", "m_seq_rec[20]", "m_seq_rec[21]", "m_seq_rec[22]", "m_seq_rec[23]", "m_seq_rec[24]", "m_seq_rec[25]", "m_seq_rec[39]"]
reason = "match length is at most 32, so record bits 25:19 are zero, and bit 39 is reserved as zero"

# OKAY and SLVERR are the only responses, so bit 0 of each is zero
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the register block answers OKAY (00) or SLVERR (10) only, so bit 0 of each response is zero"

# Registers are 32-bit words, so the byte offset within a word is ignored
[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "the register map has word addresses only, and the interface specifies that the low two address bits are ignored"

# Crossings

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "core reset, asserted asynchronously into its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["axil_rst_n"]
reason = "register reset, asserted asynchronously into its two-flop reset synchronizer"

# The droop alert sets a pulse catcher asynchronously, and the catcher holds
# itself until the two-flop synchronizer behind it has seen the alert. The
# schemes that check structure allow no such feedback (as a reset crossing:
# "stage 1 of 2 ... must feed one flip-flop of its own clock and nothing
# else"), so the entry is taken on its reason. The bench's sensor run covers
# short, late and power-up alerts.
[[crossing]]
scheme = "other"
from = ["u_sensor.sns_droop"]
reason = "asynchronous droop alert into the pulse catcher u_sensor_if.u_droop_sync.caught (asynchronous set, held until u_sync.stage2 has seen it, cleared during start-up), then two clk synchronizer stages"
