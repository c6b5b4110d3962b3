# Culiacan-MF top level, 1.0 GHz
include = ["signoff/culiacan_mf.limits.toml", "signoff/culiacan_mf.power.toml", "signoff/culiacan_mf.common.toml"]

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
