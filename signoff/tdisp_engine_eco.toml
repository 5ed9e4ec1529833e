# The metal-only ECO's sign-off, 900 MHz grade
include = ["signoff/tdisp_engine.limits.toml", "signoff/tdisp_engine_eco_common.toml"]
design = "$build/$eco/source/design.json"

# The main mode comes first.
[[mode]]
name = "func"
sdc = ["constraints/tdisp_engine_func.sdc"]

# The shift mode is one for both grades.
[[mode]]
name = "shift"
sdc = ["constraints/tdisp_engine_shift.sdc"]

[[timing.port]]
name = "rng_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

# Bad inputs of the bench's own checks
# The bench runs from the patched copy, so the copy is written again from
# the faulty tb/.
[[fault]]
patch = "tests/cases/bench_powerup_wrong_values.patch"
build = "make eco-source"
fails = "bench:run/test=powerup"

# The block's own drop stays within its 1.5% share of the 3%, as in
# signoff/tdisp_engine.toml
[[goal]]
figure = "ir_drop_pct"
max = 1.5
