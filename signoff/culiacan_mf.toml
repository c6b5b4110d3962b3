# Culiacan-MF top level
include = "signoff/culiacan_mf.limits.toml"
design = "design.json"

# Window and hash macros of the kit, with the project's behavioural models
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# Hardened partitions
[[macro]]
name = "mf_bank"

[[macro]]
name = "mf_seq"

# Thermal and droop sensor, a black box
[[macro]]
name = "mf_sensor"
lef = "views/mf_sensor/mf_sensor.lef"
lib = { slow = "views/mf_sensor/mf_sensor_ss.lib", typical = "views/mf_sensor/mf_sensor_tt.lib", fast = "views/mf_sensor/mf_sensor_ff.lib" }
model = ["views/mf_sensor/mf_sensor.v"]
