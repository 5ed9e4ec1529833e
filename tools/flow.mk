# Layout: the ORFS stages, run by laypnr

LAYOUT_SOURCE := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build
LAYOUT_WORK = $(abspath $(BUILD))/flow
LAYOUT_RESULTS = $(LAYOUT_WORK)/results/asap7/tdisp_engine/base
LAYOUT_REPORTS = $(LAYOUT_WORK)/reports/asap7/tdisp_engine/base
LAYOUT_LOGS = $(LAYOUT_WORK)/logs/asap7/tdisp_engine/base

# The final results come from the ECO stage, in a flow variant of its own
FINAL_VARIANT = eco
FINAL_RESULTS = $(LAYOUT_WORK)/results/asap7/tdisp_engine/$(FINAL_VARIANT)
FINAL_REPORTS = $(LAYOUT_WORK)/reports/asap7/tdisp_engine/$(FINAL_VARIANT)
FINAL_LOGS = $(LAYOUT_WORK)/logs/asap7/tdisp_engine/$(FINAL_VARIANT)

SYNTH_NETLIST ?= $(abspath $(BUILD))/synth/tdisp_engine.v
LAYOUT_SDC ?= $(LAYOUT_SOURCE)/constraints/tdisp_engine_flow.sdc
CELL_DONT_USE ?= $(abspath $(BUILD))/cells/dont_use_cells.txt

LAYOUT_THREADS ?= 8
PNR_EXE ?= $(shell command -v laypnr)
OPENROAD_BIN ?= $(shell command -v openroad)

# DFFHQx4 has no scan twin. The platform sets DONT_USE_CELLS itself, so the
# list goes on the command line, where it wins.
LAYOUT_DONT_USE = $(strip $(shell cat $(CELL_DONT_USE) 2>/dev/null) DFFHQx4_ASAP7_75t_*)

# laypnr pads every end that meets hold narrowly against crosstalk, which no
# limit of ours asks for. After routing that padding alone took 2,100
# buffers, so the last hold repair only mends the ends below its margin.
HOLD_REPAIR_ARGS ?= -hold_missed_only

# Seed and thread count are fixed, so a rerun gives the same layout. Trial
# runs beside another may take fewer threads (LAYOUT_THREADS=4).
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(LAYOUT_SOURCE)/flow/config.mk \
	WORK_HOME=$(LAYOUT_WORK) \
	OPENROAD_EXE=$(PNR_EXE) \
	NUM_CORES=$(LAYOUT_THREADS) \
	PNR_SEED=7 \
	SYNTH_NETLIST_FILES=$(SYNTH_NETLIST) \
	SDC_FILE=$(LAYOUT_SDC) \
	FLOW_SDC=$(LAYOUT_SDC) \
	HOLD_REPAIR_ARGS='$(HOLD_REPAIR_ARGS)' \
	DONT_USE_CELLS='$(LAYOUT_DONT_USE)' \
	-o $(LAYOUT_RESULTS)/1_2_yosys.v \
	-o $(LAYOUT_RESULTS)/1_2_yosys.sdc

.PHONY: layout-netlist layout-floorplan layout-place layout-congestion layout-picture layout-picture-final layout-check layout-check-fails layout-run \
	layout-cts layout-grt layout-route layout-finish layout-eco layout-timing layout-views layout-clocks layout-clocks-fails layout-clean

# Netlist
# The synthesized netlist takes the place of the flow's own synthesis. A new
# one drops every stage built from the old. The constraints are sourced from
# the checkout rather than copied, because the flow's SDC finds the
# functional one beside itself.
$(LAYOUT_RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST) $(LAYOUT_SDC) $(LAYOUT_SOURCE)/constraints/tdisp_engine_func_1ghz.sdc \
		$(wildcard $(CELL_DONT_USE))
	mkdir -p $(LAYOUT_RESULTS)
	rm -f $(LAYOUT_RESULTS)/[1-6]_*
	cp $(SYNTH_NETLIST) $@
	echo "source $(abspath $(LAYOUT_SDC))" > $(LAYOUT_RESULTS)/1_2_yosys.sdc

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

# The same picture of the routed, filled block
layout-picture-final: layout-eco
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		DEF_FILE=$(FINAL_RESULTS)/6_final.def IMAGE_FILE=$(FINAL_REPORTS)/routed.png \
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
# stage: make layout-run SCRIPT=path/to/script.tcl. The log is named after
# the script unless RUN_LOG names it.
layout-run:
	$(ORFS) run RUN_SCRIPT=$(abspath $(SCRIPT)) RUN_LOG_NAME_STEM=$(or $(RUN_LOG),$(basename $(notdir $(SCRIPT))))

# Later stages
layout-cts: layout-place
	$(ORFS) cts

layout-grt: layout-cts
	$(ORFS) grt

layout-route: layout-grt
	$(ORFS) route

layout-finish: layout-route
	$(ORFS) finish

# ECO stage: the last repairs on the routed, extracted block (the hold
# repair in both modes, on the approved cells), with placement and routing
# of what changed, then the final report and GDS of the ECO variant. A
# later functional or metal-only ECO goes into flow/eco.tcl.
# The ECO stage times on sign-off's own extraction of the routed base
# variant, which reads about 8% less capacitance than the router's.
ECO_PARASITICS = $(abspath $(BUILD))/signoff/eco_parasitics

$(ECO_PARASITICS)/parasitics/FF.spef: $(LAYOUT_RESULTS)/6_final.odb
	cd $(LAYOUT_SOURCE) && signoff run signoff/tdisp_engine.toml -D build=$(abspath $(BUILD)) -D variant=base \
		--only parasitics -j $(LAYOUT_THREADS) --out $(ECO_PARASITICS)
	test -s $@

$(FINAL_RESULTS)/6_1_fill.odb: $(LAYOUT_RESULTS)/6_final.odb $(LAYOUT_SOURCE)/flow/eco.tcl $(ECO_PARASITICS)/parasitics/FF.spef \
		$(LAYOUT_SOURCE)/constraints/tdisp_engine_func_1ghz.sdc $(LAYOUT_SOURCE)/constraints/tdisp_engine_shift.sdc
	$(ORFS) run RUN_SCRIPT=$(LAYOUT_SOURCE)/flow/eco.tcl RUN_LOG_NAME_STEM=7_eco \
		ECO_RESULTS_DIR=$(FINAL_RESULTS) ECO_PARASITICS_DIR=$(ECO_PARASITICS)/parasitics

$(FINAL_RESULTS)/6_final.gds: $(FINAL_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=$(FINAL_VARIANT) do-6_report do-gds
	cp $(FINAL_RESULTS)/6_1_fill.sdc $(FINAL_RESULTS)/6_final.sdc

layout-eco: layout-finish
	$(MAKE) --no-print-directory -f $(LAYOUT_SOURCE)/tools/flow.mk $(FINAL_RESULTS)/6_final.gds

# The ECO stage must stop with FLW-0978 when the router's extraction of the
# routed block is missing. It runs in a variant of its own, which holds
# links to the base variant's database and constraints and no SPEF, and
# must write no result.
NO_EXTRACTION_VARIANT = eco_no_extraction
NO_EXTRACTION_RESULTS = $(LAYOUT_WORK)/results/asap7/tdisp_engine/$(NO_EXTRACTION_VARIANT)
NO_EXTRACTION_LOGS = $(LAYOUT_WORK)/logs/asap7/tdisp_engine/$(NO_EXTRACTION_VARIANT)

.PHONY: layout-eco-extraction-fails

layout-eco-extraction-fails: $(LAYOUT_RESULTS)/6_final.odb $(ECO_PARASITICS)/parasitics/FF.spef
	rm -rf $(NO_EXTRACTION_RESULTS) $(NO_EXTRACTION_LOGS) $(LAYOUT_WORK)/reports/asap7/tdisp_engine/$(NO_EXTRACTION_VARIANT)
	mkdir -p $(NO_EXTRACTION_RESULTS)
	ln -s $(LAYOUT_RESULTS)/6_final.odb $(LAYOUT_RESULTS)/6_final.sdc $(NO_EXTRACTION_RESULTS)/
	if $(ORFS) FLOW_VARIANT=$(NO_EXTRACTION_VARIANT) run RUN_SCRIPT=$(LAYOUT_SOURCE)/flow/eco.tcl RUN_LOG_NAME_STEM=7_eco \
	    ECO_RESULTS_DIR=$(NO_EXTRACTION_RESULTS)/eco ECO_PARASITICS_DIR=$(ECO_PARASITICS)/parasitics > /dev/null 2>&1; then \
	  echo "the ECO stage ran on without the router's extraction"; exit 1; \
	fi
	grep "ERROR FLW-0978" $(NO_EXTRACTION_LOGS)/7_eco.log
	test ! -e $(NO_EXTRACTION_RESULTS)/eco

# Metal-only ECO on the released block (flow/eco_metal.tcl). ECO_PATCH names
# the patch, which is mapped onto the spare cells of the ECO variant.
# Nothing is added, moved or resized. The changed nets are routed again while
# every other net keeps its wires, and the result is the metal variant, whose
# results, logs and reports stay in folders of their own. The mode writes
# the new and changed nets on the router's extraction to
# 7_eco_metal_nets.rpt, and make layout-metal-nets writes them again on
# sign-off's. make layout-eco-metal then checks the variant.
ECO_DIR ?= eco
ECO_PATCH ?= $(ECO_DIR)/metal.tcl
METAL_VARIANT = metal
METAL_RESULTS = $(LAYOUT_WORK)/results/asap7/tdisp_engine/$(METAL_VARIANT)
METAL_REPORTS = $(LAYOUT_WORK)/reports/asap7/tdisp_engine/$(METAL_VARIANT)
METAL_LOGS = $(LAYOUT_WORK)/logs/asap7/tdisp_engine/$(METAL_VARIANT)
ECO_METAL = $(ORFS) run RUN_SCRIPT=$(LAYOUT_SOURCE)/flow/eco.tcl ECO_MODE=metal ECO_START_DIR=$(FINAL_RESULTS)

.PHONY: layout-metal layout-eco-metal-fails

layout-metal: layout-eco
	test -s "$(ECO_PATCH)"
	rm -rf $(METAL_RESULTS) $(METAL_REPORTS) $(METAL_LOGS)
	$(ECO_METAL) FLOW_VARIANT=$(METAL_VARIANT) ECO_PATCH=$(abspath $(ECO_PATCH)) ECO_RESULTS_DIR=$(METAL_RESULTS) \
		RUN_LOG_NAME_STEM=7_eco_metal
	$(ORFS) FLOW_VARIANT=$(METAL_VARIANT) do-6_report do-gds
	cp $(METAL_RESULTS)/6_1_fill.sdc $(METAL_RESULTS)/6_final.sdc

# The mode must refuse each bad patch with its own message: a cell of which
# no spare is left, a spare flop's QN moved off its chain, an output taken
# off a net that keeps its loads, a spare driving a net that has a driver,
# a filler cell removed, a supply shape drawn on M8, and an untouched net
# whose wires are routed anew. Each runs in a variant of its own.
METAL_REFUSALS = no_spare:FLW-0982 spare_flop_qn:FLW-0988 input_open:FLW-0989 two_drivers:FLW-0990 \
	fill_removed:FLW-0986 supply_wire:FLW-0992 neighbour_wire:FLW-0992

layout-eco-metal-fails: layout-eco
	for refusal in $(METAL_REFUSALS); do \
	  name=$${refusal%%:*}; message=$${refusal#*:}; variant=metal_refused_$$name; \
	  rm -rf $(LAYOUT_WORK)/results/asap7/tdisp_engine/$$variant $(LAYOUT_WORK)/logs/asap7/tdisp_engine/$$variant; \
	  if $(ECO_METAL) FLOW_VARIANT=$$variant ECO_PATCH=$(LAYOUT_SOURCE)/tests/cases/eco_metal_$$name.tcl \
	      ECO_RESULTS_DIR=$(LAYOUT_WORK)/results/asap7/tdisp_engine/$$variant RUN_LOG_NAME_STEM=7_eco_metal \
	      > /dev/null 2>&1; then \
	    echo "eco_metal_$$name: the patch was accepted"; exit 1; \
	  fi; \
	  log=$(LAYOUT_WORK)/logs/asap7/tdisp_engine/$$variant/7_eco_metal.log; \
	  grep "$$message" $$log || { echo "eco_metal_$$name: refused without $$message, see $$log"; exit 1; }; \
	done

# New and changed nets of the metal variant on sign-off's extraction of it
METAL_PARASITICS = $(abspath $(BUILD))/signoff/$(METAL_VARIANT)_parasitics

.PHONY: layout-metal-nets

$(METAL_PARASITICS)/parasitics/FF.spef: $(METAL_RESULTS)/6_final.gds
	cd $(LAYOUT_SOURCE) && signoff run signoff/tdisp_engine.toml -D build=$(abspath $(BUILD)) -D variant=$(METAL_VARIANT) \
		--only parasitics -j $(LAYOUT_THREADS) --out $(METAL_PARASITICS)
	test -s $@ && test -s $(@D)/SS.spef

layout-metal-nets: $(METAL_PARASITICS)/parasitics/FF.spef
	$(ORFS) FLOW_VARIANT=$(METAL_VARIANT) run RUN_SCRIPT=$(LAYOUT_SOURCE)/flow/eco_metal_nets.tcl \
		RUN_LOG_NAME_STEM=7_eco_metal_nets ECO_NETS_PARASITICS=$(METAL_PARASITICS)/parasitics
	cat $(METAL_REPORTS)/7_eco_metal_nets_signoff.rpt

# Timing of the routed block per mode and corner, with extracted parasitics
$(LAYOUT_WORK)/results/asap7/tdisp_engine/%/6_func.sdc: $(LAYOUT_SOURCE)/constraints/tdisp_engine_func.sdc
	cp $< $@

$(LAYOUT_WORK)/results/asap7/tdisp_engine/%/6_shift.sdc: $(LAYOUT_SOURCE)/constraints/tdisp_engine_shift.sdc
	cp $< $@

layout-timing: layout-eco $(FINAL_RESULTS)/6_func.sdc $(FINAL_RESULTS)/6_shift.sdc
	for mode in func shift; do \
	  for corner in slow fast; do \
	    $(ORFS) FLOW_VARIANT=$(FINAL_VARIANT) run RUN_SCRIPT=$(LAYOUT_SOURCE)/flow/corner_timing.tcl \
	      RUN_LOG_NAME_STEM=6_timing_$${mode}_$$corner MODE=$$mode CORNERS=$$corner || exit 1; \
	  done; \
	done
	grep -h "^worst slack\|^tns" $(FINAL_LOGS)/6_timing_*.log

# The views come from the metal variant once a metal-only ECO has been
# made, and from the ECO variant before that.
VIEWS_VARIANT = $(if $(wildcard $(METAL_RESULTS)/6_final.gds),$(METAL_VARIANT),$(FINAL_VARIANT))
VIEWS_RESULTS = $(LAYOUT_WORK)/results/asap7/tdisp_engine/$(VIEWS_VARIANT)
VIEWS_FUNC_SDC = constraints/tdisp_engine_func.sdc
VIEWS_1GHZ_FUNC_SDC = constraints/tdisp_engine_func_1ghz.sdc
VIEWS_SHIFT_SDC = constraints/tdisp_engine_shift.sdc
VIEWS_LOGS = $(LAYOUT_WORK)/logs/asap7/tdisp_engine/$(VIEWS_VARIANT)

# Hand-off views on sign-off's own extraction of the final variant, one
# corner a session. The SDC views are written for each grade, mode and
# corner (the 900 MHz grade's without a grade in their names). With both corners loaded, the fast model got the slow
# clock-to-output. Each mode's SDC is written at each corner, because the
# port budgets' reference register is picked at the corner loaded. laypnr
# picked other reference registers than sign-off at both corners (hold
# 1.7 ps lower at SS), so the SDC views are written in OpenROAD, read as
# sign-off reads them.
VIEWS_DIR = $(abspath $(BUILD))/views
VIEWS_PARASITICS = $(abspath $(BUILD))/signoff/views_parasitics

$(VIEWS_RESULTS)/6_views.sdc: $(LAYOUT_SOURCE)/constraints/tdisp_engine_func.sdc
	sed '/^set_driving_cell/d' $< > $@

$(VIEWS_PARASITICS)/parasitics/FF.spef: $(VIEWS_RESULTS)/6_final.gds
	cd $(LAYOUT_SOURCE) && signoff run signoff/tdisp_engine.toml -D build=$(abspath $(BUILD)) -D variant=$(VIEWS_VARIANT) \
		--only parasitics -j $(LAYOUT_THREADS) --out $(VIEWS_PARASITICS)
	test -s $@ && test -s $(@D)/SS.spef

layout-views: layout-eco $(VIEWS_PARASITICS)/parasitics/FF.spef $(VIEWS_RESULTS)/6_views.sdc
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)
	for pair in slow:SS fast:FF; do \
	  corner=$${pair%:*}; process=$${pair#*:}; spef=$(VIEWS_PARASITICS)/parasitics/$$process.spef; \
	  $(ORFS) FLOW_VARIANT=$(VIEWS_VARIANT) run RUN_SCRIPT=$(LAYOUT_SOURCE)/flow/views.tcl RUN_LOG_NAME_STEM=6_views_$$corner \
	    CORNERS=$$corner VIEWS_SPEF=$$spef VIEWS_DIR=$(VIEWS_DIR) || exit 1; \
	  for view in func:$(VIEWS_FUNC_SDC) shift:$(VIEWS_SHIFT_SDC) 1ghz_func:$(VIEWS_1GHZ_FUNC_SDC) 1ghz_shift:$(VIEWS_SHIFT_SDC); do \
	    name=$${view%%:*}; sdc=$(LAYOUT_SOURCE)/$${view#*:}; \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 VIEWS_PROCESS=$$process VIEWS_DEF=$(VIEWS_RESULTS)/6_final.def \
	      VIEWS_SPEF=$$spef VIEWS_SDC_SOURCE=$$sdc \
	      VIEWS_SDC=$(VIEWS_DIR)/tdisp_engine_$${name}_$$corner.sdc VIEWS_LIBERTY_COPIES=$(VIEWS_RESULTS)/views_liberty \
	      $(OPENROAD_BIN) -exit -no_init -threads $(LAYOUT_THREADS) $(LAYOUT_SOURCE)/flow/views_sdc.tcl \
	      > $(VIEWS_LOGS)/6_views_$${name}_$$corner.log 2>&1 || { tail -20 $(VIEWS_LOGS)/6_views_$${name}_$$corner.log; exit 1; }; \
	  done; \
	  cp $$spef $(VIEWS_DIR)/tdisp_engine_$$corner.spef; \
	done
	cp $(VIEWS_RESULTS)/6_final.gds $(VIEWS_DIR)/tdisp_engine.gds
	cp $(VIEWS_RESULTS)/6_final.v $(VIEWS_DIR)/tdisp_engine.v

# Clock insertion and skew per clock and at the port registers, from the
# extracted routed layout
CLOCK_REPORT = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(OPENROAD_BIN) -exit -no_init -threads $(LAYOUT_THREADS) \
	$(LAYOUT_SOURCE)/scripts/clock_report.tcl

layout-clocks: layout-eco
	DEF_FILE=$(FINAL_RESULTS)/6_final.def SDC_FILE=$(FINAL_RESULTS)/6_final.sdc \
		SPEF_FILE=$(FINAL_RESULTS)/6_final.spef REPORT_FILE=$(FINAL_REPORTS)/6_clocks.rpt $(CLOCK_REPORT)

# The clock report must refuse the port registers of the bad case, which sit
# eight buffers ahead of the rest of their clock.
layout-clocks-fails:
	! DEF_FILE=$(LAYOUT_SOURCE)/tests/cases/clock_skew_bad/placed.def \
		SDC_FILE=$(LAYOUT_SOURCE)/tests/cases/clock_skew_bad/constraints.sdc $(CLOCK_REPORT)

layout-clean:
	rm -rf $(LAYOUT_WORK)
