include = "signoff/tdisp_engine.limits.toml"
design = "design.json"

# Image macros: our own simulation model, the kit's abstract and timing
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["rtl/models/fakeregfile_128x64.v"]

# Nonce macro
[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib"
model = ["rtl/models/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

[files]
synth = "build/synth/tdisp_engine.v"
def = "build/flow/results/asap7/tdisp_engine/base/3_place.def"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/tdisp_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tdisp_engine_shift.sdc"]

# Port budgets that the specification sets beyond the locked ones (plan, port budgets)
[[timing.port]]
name = "west_ready"
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "rng_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
