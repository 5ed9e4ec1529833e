# Sign-off's drop with the chip's feed points on the M9 straps, 900 MHz grade
include = ["signoff/tdisp_engine.limits.toml", "signoff/tdisp_engine_common.toml", "signoff/tdisp_engine_feed_points.toml"]
design = "design.json"

# The main mode comes first.
[[mode]]
name = "func"
sdc = ["constraints/tdisp_engine_func.sdc"]

# The shift mode is one for both grades.
[[mode]]
name = "shift"
sdc = ["constraints/tdisp_engine_shift.sdc"]
