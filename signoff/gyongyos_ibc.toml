include = "signoff/gyongyos_ibc.limits.toml"
design = "design.json"
patience = 4

[vars]
flow = "build/flow"

[files]
synth = "$flow/1_2_yosys.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.v"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "axil_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous at their ports and synchronized in their own domain"

# LATENCIES
# The bench prints both figures: the longest time from a block's last reference read to its
# result's first offer with the queue ahead empty, and the distance at which an accepted row was
# seen to count for a group's first read.
[[goal]]
figure = "bench_result_latency_max"
max = 19

[[goal]]
figure = "bench_rec_visible_cycles"
max = 5

# PORT BUDGETS
# The ready outputs and res_ready are left open by the requirements; the interface
# specification gives them these budgets.
[[timing.port]]
name = "org_tready"
modes = ["func"]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "cmd_ready"
modes = ["func"]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "rec_ready"
modes = ["func"]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "res_ready"
modes = ["func"]
input_ns = [0.0, 0.470]

# The chains' ends also exist in function mode, where the tester's budget is a fifth of the
# chain's clock period.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.188]
output_ns = [0.0, 0.188]

# Scan shift runs at 10 ns and keeps the functional port delays, which bound the shift
# budgets from below.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[crossing]]
scheme = "other"
from = ["rst_n", "axil_rst_n"]
modes = ["shift"]
reason = "in scan mode each reset port drives its domain directly through the synchronizer's bypass mux"

[[crossing]]
scheme = "other"
from = ["u_cfg_cdc/req", "u_cfg_cdc/ack"]
modes = ["shift"]
reason = "while the chains shift, each synchronizer's second stage takes its scan input, so the handshake ends at the plain first stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc/req", "u_cfg_cdc/ack"]
reason = "four-phase request and acknowledge of the register copy, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc/hold", "u_cfg_cdc/status_hold"]
reason = "held data: the hold register is taken into the shadow on the synchronized acknowledge, the status hold register into the status registers on the synchronized request, and neither changes while its taker is enabled"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "the block answers only OKAY (0b00) and SLVERR (0b10), so bit 0 of both responses is always 0"

[[allow]]
what = "unread_input"
names = ["cmd_data[53]", "cmd_data[54]", "cmd_data[55]", "cmd_data[56]", "cmd_data[57]", "cmd_data[58]", "cmd_data[59]", "cmd_data[60]", "cmd_data[61]", "cmd_data[62]", "cmd_data[63]", "axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]"]
reason = "the interface specification ignores the command's reserved bits and the byte offset within a 32-bit register"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL ties scan_out low"

# POWER
# The chip grid continues the M9 straps at their ends, so the block is fed there alone:
# both ends of every M9 strap of the frozen floorplan, as flow/scripts/pdn.tcl draws them.
[power]
sources.VDD = [["M9", 16.160, 2.951], ["M9", 16.160, 133.129], ["M9", 37.760, 2.951], ["M9", 37.760, 133.129], ["M9", 59.360, 2.951], ["M9", 59.360, 133.129], ["M9", 80.960, 2.951], ["M9", 80.960, 133.129], ["M9", 102.560, 2.951], ["M9", 102.560, 133.129], ["M9", 124.160, 2.951], ["M9", 124.160, 133.129], ["M9", 145.760, 2.951], ["M9", 145.760, 133.129], ["M9", 167.360, 2.951], ["M9", 167.360, 81.630], ["M9", 188.960, 2.951], ["M9", 188.960, 81.630], ["M9", 210.560, 2.951], ["M9", 210.560, 81.630]]
sources.VSS = [["M9", 12.960, 2.951], ["M9", 12.960, 133.129], ["M9", 34.560, 2.951], ["M9", 34.560, 133.129], ["M9", 56.160, 2.951], ["M9", 56.160, 133.129], ["M9", 77.760, 2.951], ["M9", 77.760, 133.129], ["M9", 99.360, 2.951], ["M9", 99.360, 133.129], ["M9", 120.960, 2.951], ["M9", 120.960, 133.129], ["M9", 142.560, 2.951], ["M9", 142.560, 133.129], ["M9", 164.160, 2.951], ["M9", 164.160, 81.630], ["M9", 185.760, 2.951], ["M9", 185.760, 81.630], ["M9", 207.360, 2.951], ["M9", 207.360, 81.630]]
