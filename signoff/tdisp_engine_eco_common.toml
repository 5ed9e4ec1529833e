# Settings shared by the metal-only ECO's sign-off at both grades
# (signoff/tdisp_engine_eco.toml, signoff/tdisp_engine_1ghz_eco.toml)

# Image macros: our own simulation model, the kit's abstract and timing
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["$build/$eco/source/rtl/models/fakeregfile_128x64.v"]

# Nonce macro
[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib"
model = ["$build/$eco/source/rtl/models/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# The released block is the ECO variant of the base build, and the ECO's
# result is its metal variant. The design file, the patched sources and
# their netlist are written by make eco-synth (scripts/eco_source.py and
# the project's synthesis) under the build folder. The demonstration change
# keeps all of these in folders of its own (-D metal=metal_demo -D
# eco=eco_demo).
[vars]
build = "build"
metal = "metal"
eco = "eco"

[files]
synth = "$build/$eco/synth/tdisp_engine.v"
def = "$build/flow/results/asap7/tdisp_engine/$metal/6_final.def"
gds = "$build/flow/results/asap7/tdisp_engine/$metal/6_final.gds"

# A metal-only change leaves every cell where it was, fill, the tree, the
# pins and the outline included. Signals are routed on M1 to M7, so M8, M9
# and the cuts V7 and V8 carry nothing but the supply straps and their
# stacks, and must come through unchanged. The supply metal below M8 (rails
# and stack landings) shares its layers with new signal wires, so the
# metal-only mode compares it net by net instead.
[frozen]
start = "$build/flow/results/asap7/tdisp_engine/eco/6_final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "a metal-only ECO on the released layout rewrites signal wires on M1 to M7 and the cuts V1 to V6 alone"

# Port budgets that the specification sets beyond the locked ones (plan, port budgets)
[[timing.port]]
name = "west_ready"
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock, as the plan's scan section gives"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "registers are 32-bit words, so address bits 1:0 are ignored, as the register map says"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_reset_ctrl.u_core_sync.u_sync.stage1"]
reason = "the core reset pin is asserted asynchronously and released through its synchroniser"

[[crossing]]
scheme = "reset"
from = ["rst_axi_n"]
to = ["u_reset_ctrl.u_axi_sync.u_sync.stage1"]
reason = "the AXI reset pin is asserted asynchronously and released through its synchroniser"

[[crossing]]
scheme = "reset"
from = ["rst_msg_n"]
to = ["u_reset_ctrl.u_msg_sync.u_sync.stage1"]
reason = "the message reset pin is asserted asynchronously and released through its synchroniser"

[[crossing]]
scheme = "reset"
from = ["u_reset_ctrl.u_msg_sync.rst"]
reason = "the synchronised message reset is passed into the core through its own two-flop chain"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_ctrl.stop_ack", "u_reset_ctrl.stop_request", "u_responder.u_request_fifo.flush_ack", "u_responder.u_request_fifo.flush_req", "u_responder.u_request_fifo.rd_gray", "u_responder.u_request_fifo.rd_request", "u_responder.u_request_fifo.wr_gray", "u_responder.u_response_fifo.flush_ack", "u_responder.u_response_fifo.flush_req", "u_responder.u_response_fifo.rd_gray", "u_responder.u_response_fifo.rd_request", "u_responder.u_response_fifo.wr_gray"]
reason = "Gray-coded FIFO pointers, the flush request and acknowledge, and the core reset's stop request and acknowledge, each through a two-flop chain"

[[crossing]]
scheme = "qualified"
from = ["u_responder.u_request_fifo.slot[*].word"]
reason = "request FIFO words are written in clk_msg and read in clk_core only behind the synchronised write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_responder.u_response_fifo.slot[*].word"]
reason = "response FIFO words are written in clk_core and read in clk_msg only behind the synchronised write pointer"
