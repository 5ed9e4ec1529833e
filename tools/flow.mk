# Layout: the ORFS stages, run by laypnr

LAYOUT_SOURCE := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build
LAYOUT_WORK = $(abspath $(BUILD))/flow
LAYOUT_RESULTS = $(LAYOUT_WORK)/results/asap7/tdisp_engine/base
LAYOUT_REPORTS = $(LAYOUT_WORK)/reports/asap7/tdisp_engine/base
LAYOUT_LOGS = $(LAYOUT_WORK)/logs/asap7/tdisp_engine/base

SYNTH_NETLIST ?= $(abspath $(BUILD))/synth/tdisp_engine.v
LAYOUT_SDC ?= $(LAYOUT_SOURCE)/constraints/tdisp_engine_func.sdc
CELL_DONT_USE ?= $(abspath $(BUILD))/cells/dont_use_cells.txt

PNR_EXE ?= $(shell command -v laypnr)
OPENROAD_BIN ?= $(shell command -v openroad)

# DFFHQx4 has no scan twin. The platform sets DONT_USE_CELLS itself, so the
# list goes on the command line, where it wins.
LAYOUT_DONT_USE = $(strip $(shell cat $(CELL_DONT_USE) 2>/dev/null) DFFHQx4_ASAP7_75t_*)

# Seed and thread count are fixed, so a rerun gives the same layout.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(LAYOUT_SOURCE)/flow/config.mk \
	WORK_HOME=$(LAYOUT_WORK) \
	OPENROAD_EXE=$(PNR_EXE) \
	NUM_CORES=6 \
	PNR_SEED=7 \
	SYNTH_NETLIST_FILES=$(SYNTH_NETLIST) \
	SDC_FILE=$(LAYOUT_SDC) \
	DONT_USE_CELLS='$(LAYOUT_DONT_USE)' \
	-o $(LAYOUT_RESULTS)/1_2_yosys.v \
	-o $(LAYOUT_RESULTS)/1_2_yosys.sdc

.PHONY: layout-netlist layout-floorplan layout-place layout-congestion layout-picture layout-check layout-check-fails layout-run \
	layout-cts layout-route layout-finish layout-clean

# Netlist
# The synthesized netlist takes the place of the flow's own synthesis. A new
# one drops every stage built from the old.
$(LAYOUT_RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST) $(LAYOUT_SDC) $(wildcard $(CELL_DONT_USE))
	mkdir -p $(LAYOUT_RESULTS)
	rm -f $(LAYOUT_RESULTS)/[1-6]_*
	cp $(SYNTH_NETLIST) $@
	cp $(LAYOUT_SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc

layout-netlist: $(LAYOUT_RESULTS)/1_2_yosys.v

# A DEF of a saved stage, for the open tools and sign-off
$(LAYOUT_RESULTS)/%.def: $(LAYOUT_RESULTS)/%.odb
	ODB_FILE=$< DEF_FILE=$@ $(PNR_EXE) -exit -no_init $(FLOW_HOME)/scripts/write_def.tcl \
		> $(LAYOUT_LOGS)/$*_def.log 2>&1

# Floorplan: scan swap, macros, taps, grid
layout-floorplan: layout-netlist
	$(ORFS) floorplan
	$(MAKE) --no-print-directory -f $(LAYOUT_SOURCE)/tools/flow.mk $(LAYOUT_RESULTS)/2_floorplan.def

# Placement: stitching, pins, global placement, repair, legalisation
layout-place: layout-floorplan
	$(ORFS) place
	$(MAKE) --no-print-directory -f $(LAYOUT_SOURCE)/tools/flow.mk $(LAYOUT_RESULTS)/3_place.def

# Congestion of the placed design, from a trial global route
layout-congestion: $(LAYOUT_RESULTS)/3_place.odb
	$(ORFS) run RUN_SCRIPT=$(LAYOUT_SOURCE)/flow/congestion.tcl RUN_LOG_NAME_STEM=3_congestion

# Picture and floorplan check, with the open tools
layout-picture: $(LAYOUT_RESULTS)/3_place.def
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		DEF_FILE=$< IMAGE_FILE=$(LAYOUT_REPORTS)/placed.png \
		$(OPENROAD_BIN) -exit -no_init -threads 6 $(LAYOUT_SOURCE)/scripts/layout_picture.tcl

layout-check: $(LAYOUT_RESULTS)/3_place.def
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 DEF_FILE=$< FLOORPLAN_DEF=$(LAYOUT_RESULTS)/2_floorplan.def \
		LAYOUT_CONFIG=$(LAYOUT_SOURCE)/flow/config.mk \
		$(OPENROAD_BIN) -exit -no_init -threads 6 $(LAYOUT_SOURCE)/scripts/check_floorplan.tcl

# The check must refuse the bad floorplan kept as a test case.
layout-check-fails:
	! PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 DEF_FILE=$(LAYOUT_SOURCE)/tests/cases/floorplan_bad/placed.def \
		LAYOUT_CONFIG=$(LAYOUT_SOURCE)/tests/cases/floorplan_bad/config.mk \
		$(OPENROAD_BIN) -exit -no_init $(LAYOUT_SOURCE)/scripts/check_floorplan.tcl

# A script of one's own in a flow session, such as a timing query on a saved
# stage: make layout-run SCRIPT=path/to/script.tcl
layout-run:
	$(ORFS) run RUN_SCRIPT=$(abspath $(SCRIPT)) RUN_LOG_NAME_STEM=$(basename $(notdir $(SCRIPT)))

# Later stages
layout-cts: layout-place
	$(ORFS) cts

layout-route: layout-cts
	$(ORFS) route

layout-finish: layout-route
	$(ORFS) finish

layout-clean:
	rm -rf $(LAYOUT_WORK)
