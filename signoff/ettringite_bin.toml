include = "signoff/ettringite_bin.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/ettringite_bin/base/1_synth.v"
odb = "build/flow/results/asap7/ettringite_bin/base/6_final.odb"
gds = "build/flow/results/asap7/ettringite_bin/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ettringite_bin.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/ettringite_bin.sdc"]
vars = { MODE = "shift" }

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]
