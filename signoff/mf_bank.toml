# Culiacan-MF partition mf_bank
include = "signoff/mf_bank.limits.toml"
design = "designs/mf_bank.json"

# Kit macros, with the project's behavioural models
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# The sensor stands in the rest of the top, which the testbench runs
[[macro]]
name = "mf_sensor"
model = ["views/mf_sensor/mf_sensor.v"]
