# TDISP interface-security engine, 1 GHz speed grade: the specification's limits.
# Times in ns. The SDC itself is in ps, as the kit's Liberty is.
# The port delays outside the block are those of the 900 MHz grade: they are
# delays of the logic and wires outside, which the faster clock does not shorten.

kind = "block"
kit = "asap7"

# About 50,000 placed cells are planned; the ceiling is twice that.
cells = 100000

# clk_axi is divided from clk_core outside the block, with aligned rising edges.
related_clocks = [["clk_core", "clk_axi"]]

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power for the drop analysis: the 900 MHz figures scaled to 1 GHz.
[power]
macro_mw.fakeregfile_128x64 = 2.78
macro_mw.fakeram7_64x256 = 3.34

# Clocks, functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk_axi"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk_msg"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.035]

# Clocks, scan shift mode
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Port budgets, functional mode
[[timing.port]]
name = "west_*"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "east_*"
modes = ["func"]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.80]
output_ns = [0.0, 0.80]

[[timing.port]]
name = "rsp_*"
modes = ["func"]
input_ns = [0.0, 0.80]
output_ns = [0.0, 0.80]

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 1.10]
output_ns = [0.0, 1.10]

# Sustained workload: one write per core cycle through lock commits, at a
# constant latency of at most six core cycles.
[[goal]]
figure = "bench_west_accept_pct"
min = 100

[[goal]]
figure = "bench_commits"
min = 64

[[goal]]
figure = "bench_latency_max_cycles"
max = 6

[[goal]]
figure = "latency_spread_cycles"
value = "bench_latency_max_cycles - bench_latency_min_cycles"
max = 0

# Every commit of the sustained workload falls between two back-to-back
# lockable writes to the interface that is committing.
[[goal]]
figure = "bench_commits_under_writes"
min = 64

# The outline of the 900 MHz grade: 179.712 x 129.6 um, 1.4:1.
[[goal]]
figure = "die_area_um2"
max = 23291
