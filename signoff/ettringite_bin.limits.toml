# Ettringite-BIN macro: limits from the specification

kind = "block"
kit = "asap7"

# about 50,000 placed cells planned; the ceiling is twice that
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power for the drop analysis
[power.macro_mw]
fakeregfile_128x64 = 3.0
fakeram_256x64 = 4.0

# clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.9433
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# port budgets, functional mode
[[timing.port]]
name = "vtx_*"
modes = ["func"]
input_ns = [0.0, 0.377]
output_ns = [0.0, 0.377]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.424]
output_ns = [0.0, 0.424]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "l2_return_*"
modes = ["func"]
input_ns = [0.0, 0.472]
output_ns = [0.0, 0.472]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 1.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# throughput, from the bench's workload run
[[goal]]
figure = "bench_triangle_interval_cycles"
max = 3.0

[[goal]]
figure = "bench_append_interval_cycles"
max = 1.0

# outline fixed at RTL freeze: 1.5:1 at 53% starting utilization, 148.392 x 222.588 um
[[goal]]
figure = "die_area_um2"
max = 33031
