# Culiacan-MF partition mf_seq, 1.1 GHz grade of the same layout
include = ["signoff/mf_seq.limits.toml", "signoff/mf_seq.common.toml"]

# Timing modes, with the core clock at 909 ps (constraints/grade.tcl)
[[mode]]
name = "func"
sdc = ["constraints/mf_seq_func.sdc"]
vars = { MF_GRADE = "1100" }

[[mode]]
name = "shift"
sdc = ["constraints/mf_seq_shift.sdc"]
vars = { MF_GRADE = "1100" }

# The power workload runs the bench's clock at the grade's period
[power]
workload = "test=workload +period_ns=0.909"

[[goal]]
figure = "period_ns"
max = 0.9091
