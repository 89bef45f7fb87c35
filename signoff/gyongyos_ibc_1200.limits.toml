kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# The 3 mW a macro at full rate of the 1.0625 GHz part, scaled to 1.2 GHz.
[power.macro_mw]
fakeram_256x64 = 3.4

# CLOCKS
# The 1.2 GHz speed grade. The AXI4-Lite clock is the SoC's and keeps its period.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "axil_clk"
modes = ["func"]
period_ns = 1.883
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# PORT BUDGETS
# The neighbours' delays are the requirements' figures, kept in picoseconds at the faster clock.
[[timing.port]]
name = "org_*"
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = "rec_*"
modes = ["func"]
input_ns = [0.0, 0.330]

[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "axil_*"
modes = ["func"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]

# THROUGHPUT
[[goal]]
figure = "bench_cycles_per_ctu"
max = 26000

# OUTLINE
# The grade drops into the same slot: the 216.216 x 136.080 um die of the 1.0625 GHz part.
[[goal]]
figure = "die_area_um2"
max = 29423
