include = "signoff/gyongyos_ibc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_2_yosys.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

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
