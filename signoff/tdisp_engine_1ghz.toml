# The 1 GHz grade, on the same layout as the 900 MHz grade
include = ["signoff/tdisp_engine_1ghz.limits.toml", "signoff/tdisp_engine_common.toml"]
design = "design_1ghz.json"

# The main mode comes first.
[[mode]]
name = "func"
sdc = ["constraints/tdisp_engine_func_1ghz.sdc"]

# The shift mode is one for both grades.
[[mode]]
name = "shift"
sdc = ["constraints/tdisp_engine_shift.sdc"]

# The entropy port's budget is half the core period (plan, port budgets).
[[timing.port]]
name = "rng_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# The block's own drop at the grade's macro power, with ideal supplies on the
# M9 straps, is held to its 1.5% share of the 3%, as at 900 MHz. The drop
# with the chip's feed points is judged against the 3% in
# signoff/tdisp_engine_1ghz_feeds.toml.
[[goal]]
figure = "ir_drop_pct"
max = 1.5
