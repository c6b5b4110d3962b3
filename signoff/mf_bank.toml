# Culiacan-MF partition mf_bank, 1.0 GHz
include = ["signoff/mf_bank.limits.toml", "signoff/mf_bank.common.toml"]

# Timing modes
[[mode]]
name = "func"
sdc = ["constraints/mf_bank_func.sdc"]
vars = { MF_GRADE = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/mf_bank_shift.sdc"]
vars = { MF_GRADE = "1000" }

# Power aim of release 2.0: at least 10% off the standard-cell share of
# power_mw, which is power_mw less the macros' fixed 20 mW. Release 1.1 gave
# 51.90 mW, a share of 31.90 mW, so the aim is 3.19 mW off
# (runs/power_breakdown.rst).
[[goal]]
figure = "power_mw"
max = 48.71
