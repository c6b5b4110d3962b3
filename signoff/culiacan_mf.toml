# Culiacan-MF top level, 1.0 GHz
include = ["signoff/culiacan_mf.limits.toml", "signoff/culiacan_mf.power.toml", "signoff/culiacan_mf.common.toml"]

# Hardened partitions, as their own layouts wrote them, each with the run
# of its own grade, whose power the top counts
[[macro]]
name = "mf_bank"
report = "build/signoff/mf_bank/report.json"
lef = "build/mf_bank/views/mf_bank.lef"
gds = "build/mf_bank/final/mf_bank.gds"
lib = { slow = "build/mf_bank/views/mf_bank_slow.lib", typical = "build/mf_bank/views/mf_bank_typical.lib", fast = "build/mf_bank/views/mf_bank_fast.lib" }

[[macro]]
name = "mf_seq"
report = "build/signoff/mf_seq/report.json"
lef = "build/mf_seq/views/mf_seq.lef"
gds = "build/mf_seq/final/mf_seq.gds"
lib = { slow = "build/mf_seq/views/mf_seq_slow.lib", typical = "build/mf_seq/views/mf_seq_typical.lib", fast = "build/mf_seq/views/mf_seq_fast.lib" }

# Timing modes
[[mode]]
name = "func"
sdc = ["constraints/culiacan_mf_func.sdc"]
vars = { MF_GRADE = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/culiacan_mf_shift.sdc"]
vars = { MF_GRADE = "1000" }

# Power aim of release 2.0. The top's own cells drew 7.72 mW in release 1.1
# (power_mw less the partitions' and the sensor's figures), and the aim is
# 10% off that, 6.95 mW. power_mw adds the partitions at their own aims
# (4 x 48.71 + 49.64 mW) and the sensor's 1.2 mW (runs/power_breakdown.rst).
[[goal]]
figure = "power_mw"
max = 252.63
