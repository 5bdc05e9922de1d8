include = "signoff/llrt.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/llrt/base/1_synth.v"
odb = "build/flow/results/asap7/llrt/base/6_final.odb"
gds = "build/flow/results/asap7/llrt/base/6_final.gds"

# macros with the project's behavioural models
[[macro]]
name = "fakeram_256x128"
model = ["model/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]
