# Culiacan-MF top level, 1.1 GHz grade of the same layout
include = ["signoff/culiacan_mf.limits.toml", "signoff/culiacan_mf.power.toml", "signoff/culiacan_mf.common.toml"]

# Hardened partitions, as their own layouts wrote them, each with the run
# of its own grade, whose power the top counts
[[macro]]
name = "mf_bank"
report = "build/signoff/mf_bank-1100/report.json"
lef = "build/mf_bank/views/mf_bank.lef"
gds = "build/mf_bank/final/mf_bank.gds"
lib = { slow = "build/mf_bank/views/mf_bank_slow.lib", typical = "build/mf_bank/views/mf_bank_typical.lib", fast = "build/mf_bank/views/mf_bank_fast.lib" }

[[macro]]
name = "mf_seq"
report = "build/signoff/mf_seq-1100/report.json"
lef = "build/mf_seq/views/mf_seq.lef"
gds = "build/mf_seq/final/mf_seq.gds"
lib = { slow = "build/mf_seq/views/mf_seq_slow.lib", typical = "build/mf_seq/views/mf_seq_typical.lib", fast = "build/mf_seq/views/mf_seq_fast.lib" }

# Timing modes, with the core clock at 909 ps (constraints/grade.tcl)
[[mode]]
name = "func"
sdc = ["constraints/culiacan_mf_func.sdc"]
vars = { MF_GRADE = "1100" }

[[mode]]
name = "shift"
sdc = ["constraints/culiacan_mf_shift.sdc"]
vars = { MF_GRADE = "1100" }

# The power workload runs the bench's clock at the grade's period
[power]
workload = "test=workload +period_ns=0.909"

[[goal]]
figure = "period_ns"
max = 0.9091
