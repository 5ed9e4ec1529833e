# Settings shared by both speed grades' sign-off (signoff/tdisp_engine.toml at
# 900 MHz, signoff/tdisp_engine_1ghz.toml at 1 GHz) and by their drop runs
# with the chip's feed points. Each grade's file includes its own locked
# limits, design file and functional constraints.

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

# The build folder can be moved with -D build=FOLDER, and the ECO stage
# reads the base variant's parasitics with -D variant=base.
[vars]
build = "build"
variant = "eco"

[files]
synth = "$build/synth/tdisp_engine.v"
def = "$build/flow/results/asap7/tdisp_engine/$variant/6_final.def"
gds = "$build/flow/results/asap7/tdisp_engine/$variant/6_final.gds"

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
