# Culiacan-MF partition mf_seq
include = "signoff/mf_seq.limits.toml"
design = "designs/mf_seq.json"

# Kit macro, with the project's behavioural model
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

# Macros in the rest of the top, which the testbench runs
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "mf_sensor"
model = ["views/mf_sensor/mf_sensor.v"]
