include = ["signoff/ettringite_bin.limits.toml", "signoff/ettringite_bin.power.toml"]
design = "design.json"
patience = 4

# the flow variant whose results are judged: make's FLOW_VARIANT
[vars]
variant = "base"

[files]
synth = "build/flow/results/asap7/ettringite_bin/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/ettringite_bin/$variant/6_final.odb"
gds = "build/flow/results/asap7/ettringite_bin/$variant/6_final.gds"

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

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Flops are swapped for scan flops and stitched into eight chains after placement. The RTL declares the scan ports, leaves scan_in unread and ties scan_out low. Functional mode holds scan_en and test_mode low."

# resets
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "fabric_rst_n"]
reason = "Each reset input enters its own reset_sync chain (s1, s2, s3), whose outputs reset the logic of that clock."

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["core_rst_n", "fabric_rst_n"]
reason = "In shift, test_mode bypasses the reset synchronizers and the tester holds both resets static."

# handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.request_q", "u_config_sync.acknowledge_q", "u_status_sync.request_q", "u_status_sync.acknowledge_q"]
reason = "Request and acknowledge levels of the two four-phase handshakes, each into a two-flop bit_sync."

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.payload_q"]
to = ["u_config_sync.core_config"]
reason = "The configuration payload is loaded at the edge that raises the request and held until the acknowledge returns. The core loads it through a clock gate enabled by the rising edge of the synchronized request."

[[crossing]]
scheme = "qualified"
from = ["u_status_sync.snapshot_*"]
reason = "The status snapshot, its carry bits included, is loaded only while the handshake is idle and the core is out of reset, and held until the acknowledge has fallen. A core reset keeps a raised request until its seventh edge, so the fabric samples it while the snapshot holds. The fabric takes the snapshot, directly or through the count comparisons, only on the rising edge of the synchronized request, and acknowledges the first request after its own reset without taking it."

# fixed and ignored ports
[[allow]]
what = "constant_output"
names = ["axi_awlen", "axi_awsize", "axi_awburst", "axi_awid", "axi_awcache", "axi_awprot", "axi_awlock", "axi_awqos", "axi_wlast"]
reason = "Every write is a single beat of 32 bytes with ID 0 and fixed attributes, so these AXI fields are tied."

[[allow]]
what = "constant_output"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]"]
reason = "Write addresses are segment addresses, aligned to 32 bytes."

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hburst", "ahb_hprot"]
reason = "The registers take word accesses only and decode each transfer on its own. Byte address bits, SEQ against NONSEQ, burst type and protection change nothing."

[[allow]]
what = "unread_input"
names = ["axi_bid", "axi_bresp[0]"]
reason = "Every write uses ID 0, and a response counts as an error only when bresp[1] is set, so EXOKAY and OKAY are alike."

[[allow]]
what = "unread_input"
names = ["vtx_data[121]", "vtx_data[122]", "vtx_data[123]", "vtx_data[124]", "vtx_data[125]", "vtx_data[126]", "vtx_data[127]"]
reason = "The top seven bits of a vertex beat are reserved and ignored."

# hand-off views, committed in views/ by make views-commit
[[rebuilt]]
committed = "views/ettringite_bin.lef"
built = "build/views/$variant/ettringite_bin.lef"

[[rebuilt]]
committed = "views/ettringite_bin_SS.lib"
built = "build/views/$variant/ettringite_bin_SS.lib"

[[rebuilt]]
committed = "views/ettringite_bin_TT.lib"
built = "build/views/$variant/ettringite_bin_TT.lib"

[[rebuilt]]
committed = "views/ettringite_bin_FF.lib"
built = "build/views/$variant/ettringite_bin_FF.lib"

[[rebuilt]]
committed = "views/ettringite_bin_SS_min.lib"
built = "build/views/$variant/ettringite_bin_SS_min.lib"

[[rebuilt]]
committed = "views/ettringite_bin_TT_min.lib"
built = "build/views/$variant/ettringite_bin_TT_min.lib"

[[rebuilt]]
committed = "views/ettringite_bin_FF_min.lib"
built = "build/views/$variant/ettringite_bin_FF_min.lib"

[[rebuilt]]
committed = "views/ettringite_bin_pins.txt"
built = "build/views/$variant/ettringite_bin_pins.txt"
