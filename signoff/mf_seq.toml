# Culiacan-MF partition mf_seq, 1.0 GHz
include = ["signoff/mf_seq.limits.toml", "signoff/mf_seq.common.toml"]

# Timing modes
[[mode]]
name = "func"
sdc = ["constraints/mf_seq_func.sdc"]
vars = { MF_GRADE = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/mf_seq_shift.sdc"]
vars = { MF_GRADE = "1000" }

# Power aim of release 2.0: at least 10% off the standard-cell share of
# power_mw, which is power_mw less the macros' fixed 24 mW. Release 1.1 gave
# 52.49 mW, a share of 28.49 mW, so the aim is 2.85 mW off
# (runs/power_breakdown.rst).
[[goal]]
figure = "power_mw"
max = 49.64
