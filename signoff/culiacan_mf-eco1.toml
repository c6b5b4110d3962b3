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
built = "build/eco1/final/power_sources.toml"

# The ECO starts from the routed release 1.0 top, and everything that it
# does not have to change stays as it is there
[frozen]
start = "build/culiacan_mf/final/culiacan_mf.def"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline"]
# The cells after the two flop patterns are those of the released read and
# error decode that only the changed registers used. The ECO sweeps them,
# and lists them in build/eco1/final/eco.txt, from which this list is copied.
except = [
  "u_status.skip_count*", "u_crossbar.lkp_lost*",
  "_07512_", "_07513_", "_07514_", "_07515_", "_07516_", "_07518_", "_07521_",
  "_07522_", "_07523_", "_07524_", "_07525_", "_07528_", "_07529_", "_07530_",
  "_07531_", "_07533_", "_07534_", "_07535_", "_07536_", "_07537_", "_07538_",
  "_07539_", "_07540_", "_07541_", "_07542_", "_07543_", "_07544_", "_07545_",
  "_07546_", "_07547_", "_07548_", "_07549_", "_07550_", "_07551_", "_07552_",
  "_07553_", "_07554_", "_07555_", "_07556_", "_07557_", "_07558_", "_07559_",
  "_07560_", "_07561_", "_07562_", "_07563_", "_07564_", "_07565_", "_07566_",
  "_07567_", "_07568_", "_07569_", "_07570_", "_07571_", "_07572_", "_07573_",
  "_07574_", "_07575_", "_07576_", "_07577_", "_07578_", "_07579_", "_07580_",
  "_07581_", "_07582_", "_07583_", "_07584_", "_07585_", "_07586_", "_07587_",
  "_07588_", "_07589_", "_07590_", "_07591_", "_07592_", "_07593_", "_07594_",
  "_07595_", "_07596_", "_07597_", "_07598_", "_07599_", "_07600_", "_07601_",
  "_07602_", "_07603_", "_07604_", "_07605_", "_07606_", "_07607_", "_07608_",
  "_07609_", "_07610_", "_07611_", "_07612_", "_07613_", "_07614_", "_10984_",
  "_10985_", "_10986_", "_10987_", "hold10429", "hold10670", "hold10672",
  "hold10674", "hold10675", "hold10677", "hold10678", "hold10679", "hold10680",
  "hold10681", "hold10682", "hold10685", "hold10689", "hold10690", "hold10880",
  "hold10887", "hold10891", "hold10898", "hold10903", "hold10909", "hold10910",
  "hold10911", "hold10913", "hold10914", "hold10915", "hold10917", "hold10923",
  "hold10927", "hold10935", "hold4083", "hold4084", "hold4085", "hold4157",
  "hold4158", "hold4159", "hold4160", "hold4161", "hold4162", "hold4163",
  "hold4164", "hold4165", "hold4166", "hold4167", "hold4168", "hold4169",
  "hold4170", "hold4171", "hold4372", "hold4409", "load_slew4829", "load_slew4830",
  "load_slew4832", "load_slew4833", "load_slew4834", "load_slew5142", "load_slew5143",
  "load_slew5144", "load_slew5145", "load_slew5148", "load_slew5181", "load_slew5182",
  "load_slew8754", "load_slew9548", "load_slew9700", "load_slew9701", "load_slew9767",
  "load_slew9768", "load_slew9769", "rebuffer2991",
]
reason = "the new skip-count and lost-lookup flops are new clock sinks on their neighbours' leaf nets, and the listed cells are dead logic of the changed registers' released cones, removed by the ECO"

# Targets of the ECO: no released cell moves, and what it adds, resizes,
# removes and routes again is recorded
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "cells_resized"

[[goal]]
figure = "nets_rerouted"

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

# Faults planted in the new logic of the patched copy, each of which the
# bench must catch
[[fault]]
name = "skips_loss_bit1_stuck"
build = '''sed -i -e "s/? lost_count :/? {1'b0, lost_count[0]} :/" build/eco1/src/rtl/mf_crossbar.v'''
fails = "bench"

[[fault]]
name = "skips_loss_modulo_3"
build = '''sed -i -e "s/= 2'd0 - bank_count;/= (2'd0 - bank_count) % 2'd3;/" build/eco1/src/rtl/mf_crossbar.v'''
fails = "bench"

[[fault]]
name = "skips_last_group_counted"
build = '''sed -i -e "s/(key_valid & key_full) ? lost_count/key_valid ? lost_count/" build/eco1/src/rtl/mf_crossbar.v'''
fails = "bench"

[[fault]]
name = "skips_no_reset"
build = '''sed -i -e "s/skip_count <= 32'd0;/skip_count <= skip_count;/" build/eco1/src/rtl/mf_top_status.v'''
fails = "bench"

[[fault]]
name = "skips_read_index"
build = '''sed -i -e "s/SKIPS_INDEX:   read_value = skip_count;/10'd7:         read_value = skip_count;/" build/eco1/src/rtl/mf_axil_regs.v'''
fails = "bench"

[[fault]]
name = "skips_read_error_boundary"
build = '''sed -i -e "s/(read_index > SKIPS_INDEX)/(read_index > SKIPS_INDEX + 10'd1)/" build/eco1/src/rtl/mf_axil_regs.v'''
fails = "bench"

[[fault]]
name = "skips_one_edge_early"
build = '''sed -i -e "s/output reg  \[1:0\]  lkp_lost/output wire [1:0]  lkp_lost/" -e "/lkp_lost <= /d" -e "s/^  wire \[1:0\] lost_count = .*/&\n  assign lkp_lost = (key_valid \& key_full) ? lost_count : 2'd0;/" build/eco1/src/rtl/mf_crossbar.v'''
fails = "bench"

[[fault]]
name = "skips_one_edge_late"
build = '''sed -i -e "s/lookups_lost};/lost_late};/" -e "s/^  \/\/ Lookups that lost bank arbitration.*/  reg [1:0] lost_late;\n  always @(posedge clk) lost_late <= lookups_lost;\n\n&/" build/eco1/src/rtl/mf_top_status.v'''
fails = "bench"
