include = "signoff/gyongyos_ibc_1200.limits.toml"
design = "design.json"
patience = 4

[vars]
flow = "build/flow"
handoff = "build/handoff"

[files]
synth = "$flow/1_2_yosys.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

# COMMITTED VIEWS
# make views writes them from the hand-off folder with a first line naming their source.
[[rebuilt]]
committed = "views/gyongyos_ibc.lef"
built = "$handoff/gyongyos_ibc.lef"

[[rebuilt]]
committed = "views/gyongyos_ibc_ss.lib"
built = "$handoff/gyongyos_ibc_ss.lib"

[[rebuilt]]
committed = "views/gyongyos_ibc_ff.lib"
built = "$handoff/gyongyos_ibc_ff.lib"

[[rebuilt]]
committed = "views/gyongyos_ibc_ss_min.lib"
built = "$handoff/gyongyos_ibc_ss_min.lib"

[[rebuilt]]
committed = "views/gyongyos_ibc_ff_min.lib"
built = "$handoff/gyongyos_ibc_ff_min.lib"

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

# POWER
# Standard-cell power at TT with the sustained workload's activity: release 1.2's 21.08 mW at
# 1.0625 GHz (69.05 mW in all less 47.98 mW of SRAM power, run "release 1.2") scaled to 1.2 GHz
# is 23.81 mW, and 5% more for the registers of the added pipeline stages gives 25.0 mW. The
# SRAM power (the macros' Liberty power plus the stated figure a macro) is left out of the goal.
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 25.0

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
# chain's clock period (166.6 ps in the SDC at 833 ps).
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.166]
output_ns = [0.0, 0.166]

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
reason = "held data: the hold register is taken into the shadow on the synchronized acknowledge, the status hold register into the status registers on the synchronized request, and neither changes while its taker is enabled, given resets of the minimum length (8 cycles of their clock) or longer"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "the block answers only OKAY (0b00) and SLVERR (0b10), so bit 0 of both responses is always 0"

[[allow]]
what = "unread_input"
names = ["cmd_data[54]", "cmd_data[55]", "cmd_data[56]", "cmd_data[57]", "cmd_data[58]", "cmd_data[59]", "cmd_data[60]", "cmd_data[61]", "cmd_data[62]", "cmd_data[63]", "axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]"]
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
# The two lines are generated: scripts/power_sources.py writes them from the layout's DEF
# (make power-sources), and make signoff fails where they differ from the final layout.
[power]
sources.VDD = [["M9", 6.360, 3.151], ["M9", 6.360, 132.929], ["M9", 12.760, 3.151], ["M9", 12.760, 132.929], ["M9", 19.160, 3.151], ["M9", 19.160, 132.929], ["M9", 25.560, 3.151], ["M9", 25.560, 132.929], ["M9", 31.960, 3.151], ["M9", 31.960, 132.929], ["M9", 38.360, 3.151], ["M9", 38.360, 132.929], ["M9", 44.760, 3.151], ["M9", 44.760, 132.929], ["M9", 51.160, 3.151], ["M9", 51.160, 132.929], ["M9", 57.560, 3.151], ["M9", 57.560, 132.929], ["M9", 63.960, 3.151], ["M9", 63.960, 132.929], ["M9", 70.360, 3.151], ["M9", 70.360, 132.929], ["M9", 76.760, 3.151], ["M9", 76.760, 132.929], ["M9", 83.160, 3.151], ["M9", 83.160, 132.929], ["M9", 89.560, 3.151], ["M9", 89.560, 132.929], ["M9", 95.960, 3.151], ["M9", 95.960, 132.929], ["M9", 102.360, 3.151], ["M9", 102.360, 132.929], ["M9", 108.760, 3.151], ["M9", 108.760, 132.929], ["M9", 115.160, 3.151], ["M9", 115.160, 132.929], ["M9", 121.560, 3.151], ["M9", 121.560, 132.929], ["M9", 127.960, 3.151], ["M9", 127.960, 132.929], ["M9", 134.360, 3.151], ["M9", 134.360, 132.929], ["M9", 140.760, 3.151], ["M9", 140.760, 132.929], ["M9", 147.160, 3.151], ["M9", 147.160, 132.929], ["M9", 153.560, 3.151], ["M9", 153.560, 81.430], ["M9", 159.960, 3.151], ["M9", 159.960, 81.430], ["M9", 166.360, 3.151], ["M9", 166.360, 81.430], ["M9", 172.760, 3.151], ["M9", 172.760, 81.430], ["M9", 179.160, 3.151], ["M9", 179.160, 81.430], ["M9", 185.560, 3.151], ["M9", 185.560, 81.430], ["M9", 191.960, 3.151], ["M9", 191.960, 81.430], ["M9", 198.360, 3.151], ["M9", 198.360, 81.430], ["M9", 204.760, 3.151], ["M9", 204.760, 81.430], ["M9", 211.160, 3.151], ["M9", 211.160, 81.430]]
sources.VSS = [["M9", 3.160, 3.151], ["M9", 3.160, 132.929], ["M9", 9.560, 3.151], ["M9", 9.560, 132.929], ["M9", 15.960, 3.151], ["M9", 15.960, 132.929], ["M9", 22.360, 3.151], ["M9", 22.360, 132.929], ["M9", 28.760, 3.151], ["M9", 28.760, 132.929], ["M9", 35.160, 3.151], ["M9", 35.160, 132.929], ["M9", 41.560, 3.151], ["M9", 41.560, 132.929], ["M9", 47.960, 3.151], ["M9", 47.960, 132.929], ["M9", 54.360, 3.151], ["M9", 54.360, 132.929], ["M9", 60.760, 3.151], ["M9", 60.760, 132.929], ["M9", 67.160, 3.151], ["M9", 67.160, 132.929], ["M9", 73.560, 3.151], ["M9", 73.560, 132.929], ["M9", 79.960, 3.151], ["M9", 79.960, 132.929], ["M9", 86.360, 3.151], ["M9", 86.360, 132.929], ["M9", 92.760, 3.151], ["M9", 92.760, 132.929], ["M9", 99.160, 3.151], ["M9", 99.160, 132.929], ["M9", 105.560, 3.151], ["M9", 105.560, 132.929], ["M9", 111.960, 3.151], ["M9", 111.960, 132.929], ["M9", 118.360, 3.151], ["M9", 118.360, 132.929], ["M9", 124.760, 3.151], ["M9", 124.760, 132.929], ["M9", 131.160, 3.151], ["M9", 131.160, 132.929], ["M9", 137.560, 3.151], ["M9", 137.560, 132.929], ["M9", 143.960, 3.151], ["M9", 143.960, 132.929], ["M9", 150.360, 3.151], ["M9", 150.360, 132.929], ["M9", 156.760, 3.151], ["M9", 156.760, 81.430], ["M9", 163.160, 3.151], ["M9", 163.160, 81.430], ["M9", 169.560, 3.151], ["M9", 169.560, 81.430], ["M9", 175.960, 3.151], ["M9", 175.960, 81.430], ["M9", 182.360, 3.151], ["M9", 182.360, 81.430], ["M9", 188.760, 3.151], ["M9", 188.760, 81.430], ["M9", 195.160, 3.151], ["M9", 195.160, 81.430], ["M9", 201.560, 3.151], ["M9", 201.560, 81.430], ["M9", 207.960, 3.151], ["M9", 207.960, 81.430]]

# FAULTS
# One-line faults that are seen only at the ports after a particular sequence, each planted by
# a patch (tests/cases/) and each caught by one bench run (interface specification, "Reset
# tests" and "Ports").
[[fault]]
patch = "tests/cases/fault_long_ctu_reset.patch"
fails = "bench:run/test=core_reset"

[[fault]]
patch = "tests/cases/fault_scan_out_high.patch"
fails = "bench:run/test=serial"
