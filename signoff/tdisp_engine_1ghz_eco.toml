# The metal-only ECO's sign-off, 1 GHz grade
include = ["signoff/tdisp_engine_1ghz.limits.toml", "signoff/tdisp_engine_eco_common.toml"]
design = "$build/$eco/source/design_1ghz.json"

# The main mode comes first.
[[mode]]
name = "func"
sdc = ["constraints/tdisp_engine_func_1ghz.sdc"]

# The shift mode is one for both grades.
[[mode]]
name = "shift"
sdc = ["constraints/tdisp_engine_shift.sdc"]

[[timing.port]]
name = "rng_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# The block's own drop stays within its 1.5% share of the 3%, as in
# signoff/tdisp_engine_1ghz.toml
[[goal]]
figure = "ir_drop_pct"
max = 1.5
