# Culiacan-MF top level: settings of both speed grades
design = "design.json"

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
synth = "build/culiacan_mf/synth/culiacan_mf.v"
def = "build/culiacan_mf/final/culiacan_mf.def"
gds = "build/culiacan_mf/final/culiacan_mf.gds"

# Ports that the specification's limits leave open in mode func: the clock
# and reset pins, and the scan pins, which are static there
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Scan is stitched after placement. Layout puts a segment of the top's own
# flops between each scan input and the partition's scan input behind it, so
# the partitions' scan inputs are held as well.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0, "u_bank*/scan_in*" = 0, "u_seq/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow after synthesis, and the partitions' scan inputs, which their flops read only with scan_en high, are rewired from the top's scan inputs to the ends of the top's scan segments"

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

# Faults planted in the skipped-lookup counter and its read path, each of
# which the bench must catch
[[fault]]
name = "skips_loss_bit1_stuck"
build = '''sed -i -e "s/? lost_count :/? {1'b0, lost_count[0]} :/" rtl/mf_crossbar.v'''
fails = "bench"

[[fault]]
name = "skips_loss_modulo_3"
build = '''sed -i -e "s/= 2'd0 - bank_count;/= (2'd0 - bank_count) % 2'd3;/" rtl/mf_crossbar.v'''
fails = "bench"

[[fault]]
name = "skips_last_group_counted"
build = '''sed -i -e "s/(key_valid & key_full) ? lost_count/key_valid ? lost_count/" rtl/mf_crossbar.v'''
fails = "bench"

[[fault]]
name = "skips_no_reset"
build = '''sed -i -e "s/skip_count <= 32'd0;/skip_count <= skip_count;/" rtl/mf_top_status.v'''
fails = "bench"

[[fault]]
name = "skips_read_index"
build = '''sed -i -e "s/SKIPS_INDEX:   read_value = skip_count;/10'd7:         read_value = skip_count;/" rtl/mf_axil_regs.v'''
fails = "bench"

[[fault]]
name = "skips_read_error_boundary"
build = '''sed -i -e "s/(read_index > SKIPS_INDEX)/(read_index > SKIPS_INDEX + 10'd1)/" rtl/mf_axil_regs.v'''
fails = "bench"

[[fault]]
name = "skips_one_edge_early"
build = '''sed -i -e "s/output reg  \[1:0\]  lkp_lost/output wire [1:0]  lkp_lost/" -e "/lkp_lost <= /d" -e "s/^  wire \[1:0\] lost_count = .*/&\n  assign lkp_lost = (key_valid \& key_full) ? lost_count : 2'd0;/" rtl/mf_crossbar.v'''
fails = "bench"

[[fault]]
name = "skips_one_edge_late"
build = '''sed -i -e "s/lookups_lost};/lost_late};/" -e "s/^  \/\/ Lookups that lost bank arbitration.*/  reg [1:0] lost_late;\n  always @(posedge clk) lost_late <= lookups_lost;\n\n&/" rtl/mf_top_status.v'''
fails = "bench"

# Faults planted in STATUS.skips_wrapped and ID. The top bench cannot
# count SKIPS to 2^32 in its runs, so the wrap faults are caught by the
# skips_wrapped unit test, which deposits SKIPS just below the wrap.
[[fault]]
name = "wrap_never_set"
patch = "tests/faults/wrap_never_set.patch"
command = "make wrap-unit"
says = "FAIL wrap unit"

[[fault]]
name = "wrap_set_at_all_ones"
patch = "tests/faults/wrap_set_at_all_ones.patch"
command = "make wrap-unit"
says = "FAIL wrap unit"

[[fault]]
name = "wrap_set_by_reset_bit31"
patch = "tests/faults/wrap_set_by_reset_bit31.patch"
command = "make wrap-unit"
says = "FAIL wrap unit"

[[fault]]
name = "wrap_clear_wins"
patch = "tests/faults/wrap_clear_wins.patch"
command = "make wrap-unit"
says = "FAIL wrap unit"

[[fault]]
name = "wrap_clear_bit"
patch = "tests/faults/wrap_clear_bit.patch"
command = "make wrap-unit"
says = "FAIL wrap unit"

# The W1C of bit 3 decoded at index 3, a mutant that the top bench cannot
# see because it never sets the bit (tb/survivors.rst)
[[fault]]
name = "wrap_clear_index"
patch = "tests/faults/wrap_clear_index.patch"
command = "make wrap-unit"
says = "FAIL wrap unit"

# The top bench reads ID in most runs
[[fault]]
name = "id_revision_2"
patch = "tests/faults/id_revision_2.patch"
fails = "bench"
