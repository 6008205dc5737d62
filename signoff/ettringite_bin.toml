include = "signoff/ettringite_bin.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/ettringite_bin/base/1_2_yosys.v"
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

# clock, reset and scan ports; every port in shift mode
[[timing.port]]
name = "core_clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "fabric_clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*_rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
input_pct = [0, 30]
output_pct = [0, 30]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "l2_return_*"
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 30]
output_pct = [0, 30]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
