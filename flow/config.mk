# tdisp_engine on asap7, read by the ORFS Makefile

LAYOUT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(LAYOUT_DIR)/..)

export DESIGN_NAME = tdisp_engine
export DESIGN_NICKNAME = tdisp_engine
export PLATFORM = asap7

# Netlist and constraints
# The flow's constraints leave scan_en and test_mode free. The clock-tree hook
# reads them again once the tree is built, by this name, since the flow
# unsets SDC_FILE after synthesis. The last hold repair also reads the shift
# mode's own.
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/tdisp_engine.v
export FLOW_SDC ?= $(PROJECT_DIR)/constraints/tdisp_engine_flow.sdc
export SHIFT_SDC = $(PROJECT_DIR)/constraints/tdisp_engine_shift.sdc
export SDC_FILE = $(FLOW_SDC)

# Libraries
# LVT comes first, so taps, ties, fill and the hold buffer are LVT cells.
# The platform overwrites DONT_USE_CELLS, so the approved cell list reaches
# the flow on make's command line instead of here.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast

MACRO_NAMES = fakeregfile_128x64 fakeram7_64x256
MACRO_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
MACRO_LIBS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

# Macro views go last because the first Liberty file sets the time unit.
export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Floorplan
# Core 1.4:1 for 54% utilisation of cells (scan flops counted) and macros.
# Both corners sit on a 2.16 um grid, the common multiple of the row height
# (0.27) and the M4 pitch (0.048), so macro pins land on M4 tracks.
export DIE_AREA = 0 0 179.712 129.6
export CORE_AREA = 2.16 2.16 177.552 127.44

# Rows stop this far from every macro edge.
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# Pin layers (west and east on M4, north and south on M5)
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PLACE_PINS_ARGS = -min_distance 3 -min_distance_in_tracks

# Routing
# M1 is left to pin access, so global routing starts on M2.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.62
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0

# Clock tree and repair
# The tree is built without repair. cts.tcl hangs the macro clocks on the
# register tree, matches clk_axi to clk_core, reads the constraints again
# against the built tree, and then repairs setup and hold.
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10

# The repairs after the tree and at global route aim at 100 ps of setup
# against the 1 GHz grade.
# Aimed at 0 ps with every end already met, the repair after the tree did
# more or less for the 33-level responder path from one build to the next,
# and that path set the block's worst setup.
export SETUP_SLACK_MARGIN = 100

# ECO stage
# The last hold repair times on sign-off's extraction and keeps 8 ps as
# sign-off reads it, because hold inside a block reads 4 to 6 ps worse in the
# top's flat timing. The repair works 3 ps above that, because its session
# holds both corners and so takes another reference register for the port
# budgets than sign-off's one-corner sessions. On the same parasitics it
# read port paths at FF 0.6 ps above sign-off on the release layout and
# 1.8 ps above on the first build of release 1.1. The earlier margin covers the placement
# estimate, which read up to 3.5 ps above the extracted routes on 999 ends
# in 1,000 of those near the margin.
export ECO_HOLD_MARGIN = 8
export ECO_HOLD_READING = 3

# scan_en's setup in the shift mode is repaired in the ECO stage to 20 ps
# above sign-off's bar, for the nets that the stage routes again.
export ECO_SHIFT_SETUP_MARGIN = 20

# Hooks
export PRE_FLOORPLAN_TCL = $(LAYOUT_DIR)/floorplan_cells.tcl
export MACRO_PLACEMENT_TCL = $(LAYOUT_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(LAYOUT_DIR)/scan_swap.tcl
export PDN_TCL = $(LAYOUT_DIR)/pdn.tcl
export POST_PDN_TCL = $(LAYOUT_DIR)/pdn_upper.tcl
export PRE_IO_PLACEMENT_TCL = $(LAYOUT_DIR)/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LAYOUT_DIR)/scan_stitch.tcl
# Spare cells go in once the full global placement is done, so they leave it
# as it was, and the legaliser, the tree and the repairs all see them.
export POST_GLOBAL_PLACE_TCL = $(LAYOUT_DIR)/spares.tcl
export SPARE_CELLS ?= 1
# Port buffers move to their pins before the first repair.
export PRE_RESIZE_TCL = $(LAYOUT_DIR)/port_buffers.tcl
export POST_DETAIL_PLACE_TCL = $(LAYOUT_DIR)/timing_report.tcl
export PRE_CTS_TCL = $(LAYOUT_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(LAYOUT_DIR)/cts.tcl
export PRE_GLOBAL_ROUTE_TCL = $(LAYOUT_DIR)/route.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(LAYOUT_DIR)/grt_repair.tcl
export PRE_FINAL_REPORT_TCL = $(LAYOUT_DIR)/layer_rc.tcl
