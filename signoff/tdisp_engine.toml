# The 900 MHz grade
include = ["signoff/tdisp_engine.limits.toml", "signoff/tdisp_engine_common.toml"]
design = "design.json"

# The main mode comes first.
[[mode]]
name = "func"
sdc = ["constraints/tdisp_engine_func.sdc"]

# The shift mode is one for both grades.
[[mode]]
name = "shift"
sdc = ["constraints/tdisp_engine_shift.sdc"]

# The entropy port's budget is half the core period (plan, port budgets).
[[timing.port]]
name = "rng_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

# The block's own drop, with ideal supplies on the M9 straps, is held to
# its 1.5% share of the specification's 3%, because the chip's straps and
# feed points add theirs (plan, Power grid). The locked limit cannot be
# tightened by a configuration that includes it, since included files add up
# and none overrides another, so the share is a goal on the worse rail's
# figure. The drop with the chip's feed points stays judged against the 3% in
# signoff/tdisp_engine_feeds.toml.
[[goal]]
figure = "ir_drop_pct"
max = 1.5

# Bad inputs of the bench's own checks
[[fault]]
patch = "tests/cases/bench_powerup_wrong_values.patch"
fails = "bench:run/test=powerup,regs"

[[fault]]
patch = "tests/cases/races_held_answer_moved.patch"
fails = "bench:run/test=races"

[[fault]]
patch = "tests/cases/races_axi_readies_late.patch"
fails = "bench:run/test=races"

[[fault]]
patch = "tests/cases/races_drop_edge_late.patch"
fails = "bench:run/test=races"

[[fault]]
patch = "tests/cases/races_drop_sweep_short.patch"
fails = "bench:run/test=races"

# RTL bad inputs of the bench's reset, hold and drop checks
[[fault]]
patch = "tests/cases/rtl_hold_release_map_refused.patch"
fails = "bench:run/test=races"

[[fault]]
patch = "tests/cases/rtl_drop_crossing_pointer_wrap.patch"
fails = "bench:run/test=races"

[[fault]]
patch = "tests/cases/rtl_drop_abandoned_nonce_taken.patch"
fails = "bench:run/test=races"

[[fault]]
patch = "tests/cases/rtl_reset_response_started.patch"
fails = "bench:run/test=races,workload,period_ns=1.0"

[[fault]]
patch = "tests/cases/rtl_reset_east_valid_late.patch"
fails = "bench:run/test=races"

[[fault]]
patch = "tests/cases/rtl_axi_reopen_early.patch"
fails = "bench:run/test=races"

[[fault]]
patch = "tests/cases/rtl_reset_axi_readies_late.patch"
fails = "bench:run/test=resets"
