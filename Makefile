# tdisp_engine: RTL to placed database, checks and sign-off

BUILD ?= build
THREADS ?= 8
SIGNOFF_ARGS ?=
SIGNOFF_CONFIG := signoff/tdisp_engine.toml
SIGNOFF_1GHZ_CONFIG := signoff/tdisp_engine_1ghz.toml
SIGNOFF_THREADS ?= 6
PLACED_DEF = $(LAYOUT_RESULTS)/3_place.def

export BUILD

include tools/synth.mk
include tools/flow.mk
include tools/sim.mk
include scripts/checks.mk

# The layout names the netlist and cell list by absolute path
$(abspath $(SYNTH_DIR))/tdisp_engine.v: $(SYNTH_DIR)/tdisp_engine.v
	@:
$(abspath $(CELLS_DIR))/dont_use_cells.txt: $(CELLS_DIR)/dont_use_cells.txt
	@:

.PHONY: all test model bench early cell-check-fails floorplan-check signoff clean \
	signoff-run check-cells-final utilisation-final scan-sim-final xprop-netlist-final

all: layout-place layout-picture

# Function: lock, design, bench, coverage and mutants; at 1 GHz the design
# file and the bench at the grade's periods
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/bench

bench-1ghz:
	signoff run $(SIGNOFF_1GHZ_CONFIG) --only design,bench -j $(THREADS) --out $(BUILD)/signoff/bench_1ghz

# The grade's design file is design.json at the grade's clocks, written by
# scripts/grade_design.py (make design-grade). The check must refuse a file
# with one bench run changed.
.PHONY: bench-1ghz design-grade design-grade-check design-grade-check-fails

design-grade:
	$(PYTHON) scripts/grade_design.py design.json design_1ghz.json

design-grade-check:
	$(PYTHON) scripts/grade_design.py --check design.json design_1ghz.json

design-grade-check-fails:
	! $(PYTHON) scripts/grade_design.py --check design.json tests/cases/design_1ghz_bad.json
	$(PYTHON) scripts/grade_design.py --check design.json tests/cases/design_1ghz_bad.json | grep -q "^FAIL: .* line 81"

# Constraints and taps on the placed design
early: layout-place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j $(THREADS) --out $(BUILD)/signoff/early

# The cell-list check must refuse a netlist with an off-list cell, and one
# with a spare flop that is not LVT
cell-check-fails: $(CELLS_DIR)/approved_cells.txt
	$(PYTHON) scripts/check_cells.py --approved $(CELLS_DIR)/approved_cells.txt --top bad_block \
	    tests/cases/bad_cells.v; test $$? -eq 1
	$(PYTHON) scripts/check_cells.py --approved $(CELLS_DIR)/approved_cells.txt --top bad_spares \
	    tests/cases/bad_spare_vt.v > $(CELLS_DIR)/bad_spare_vt.txt; test $$? -eq 1
	grep "FAIL: spare cells not LVT: 1" $(CELLS_DIR)/bad_spare_vt.txt

floorplan-check: layout-check

# Whole sign-off from a clean build. The layout is built first, with
# sign-off's extraction for the views, and the views. Then six lanes run
# side by side: the command under each grade's configuration, each followed
# by the read-back of the views against its report (the 900 MHz lane also
# takes the views' bad cases, the 1 GHz lane both grades' drop with feed
# points); the own checks on the layout; equivalence, scan and X-propagation
# on the netlists; the metal-only mode's demonstration change on the
# released layout; and the bad inputs of every own check. The two commands
# take six threads each, the layout steps eight, the rest one to four.
SIGNOFF_LANES = \
	signoff-run,read-views,aux-markers,read-views-fails \
	signoff-run-1ghz,read-views-1ghz,signoff-feeds,signoff-feeds-1ghz \
	check-cells-final,utilisation-final,layout-clocks,macro-clocks,shift-window,group-timing,stack-nets,layout-picture-final \
	equivalence-final,equivalence-final-fails,scan-sim-final,xprop,xprop-netlist-final \
	eco-metal-demo,equivalence-metal-fails,eco-source-fails \
	layout-eco-metal-fails,layout-eco-extraction-fails,cell-check-fails,layout-check-fails,supply-straps-fails,layout-clocks-fails,checks-fails

signoff:
	scripts/run_steps.sh layout-eco,views-parasitics,layout-views -- $(SIGNOFF_LANES)

.PHONY: views-parasitics signoff-run-1ghz

views-parasitics: $(VIEWS_PARASITICS)/parasitics/FF.spef

# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv
signoff-run: layout-eco
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/full

signoff-run-1ghz: layout-eco
	signoff run $(SIGNOFF_1GHZ_CONFIG) -D build=$(BUILD) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/full_1ghz

# Drop with feed points on the M9 straps at the spacing that the plan's drop
# budget derives, in place of ideal supplies over the whole straps, on the
# variant that the views come from, at each grade's macro power
SIGNOFF_FEEDS_CONFIG := signoff/tdisp_engine_feeds.toml
SIGNOFF_1GHZ_FEEDS_CONFIG := signoff/tdisp_engine_1ghz_feeds.toml

.PHONY: signoff-feeds signoff-feeds-1ghz

signoff-feeds: layout-eco
	signoff run $(SIGNOFF_FEEDS_CONFIG) -D build=$(BUILD) -D variant=$(VIEWS_VARIANT) --only power,ir -j 4 \
	    --out $(BUILD)/signoff/feeds

signoff-feeds-1ghz: layout-eco
	signoff run $(SIGNOFF_1GHZ_FEEDS_CONFIG) -D build=$(BUILD) -D variant=$(VIEWS_VARIANT) --only power,ir -j 4 \
	    --out $(BUILD)/signoff/feeds_1ghz

# Macro clocks and the register tree of the released variant on sign-off's
# extraction, one corner a session, at each grade: arrival, lead, slew and
# slack into each macro, the earliest and latest registers with their paths,
# and the tree level by level
.PHONY: macro-clocks

MACRO_CLOCK_GRADES = 900mhz:constraints/tdisp_engine_func.sdc 1ghz:constraints/tdisp_engine_func_1ghz.sdc

macro-clocks: layout-eco $(VIEWS_PARASITICS)/parasitics/FF.spef
	mkdir -p $(BUILD)/clocks
	for grade in $(MACRO_CLOCK_GRADES); do \
	  name=$${grade%%:*}; sdc=$${grade#*:}; \
	  for pair in slow:SS fast:FF; do \
	    corner=$${pair%:*}; process=$${pair#*:}; \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 DEF_FILE=$(VIEWS_RESULTS)/6_final.def \
	      SPEF_FILE=$(VIEWS_PARASITICS)/parasitics/$$process.spef SDC_FILE=$$sdc \
	      CORNER=$$corner REPORT_FILE=$(BUILD)/clocks/macro_clocks_$${name}_$$corner.rpt \
	      TREE_FILE=$(BUILD)/clocks/tree_$${name}_$$corner.tsv \
	      $(OPENROAD_BIN) -exit -no_init -threads $(LAYOUT_THREADS) scripts/macro_clocks.tcl \
	      > $(BUILD)/clocks/macro_clocks_$${name}_$$corner.log 2>&1 \
	      || { tail -20 $(BUILD)/clocks/macro_clocks_$${name}_$$corner.log; exit 1; }; \
	  done; \
	done
	cat $(BUILD)/clocks/macro_clocks_*_slow.rpt $(BUILD)/clocks/macro_clocks_*_fast.rpt

# Metal-only ECO of the patch in ECO_DIR (eco/ by default: metal.tcl for the
# layout, rtl.patch for the RTL), then on its result the scan shift, the
# equivalence with the patched RTL and the sign-off under the ECO's own
# configuration, each in folders of its own
SIGNOFF_ECO_CONFIG := signoff/tdisp_engine_eco.toml
SIGNOFF_1GHZ_ECO_CONFIG := signoff/tdisp_engine_1ghz_eco.toml

.PHONY: layout-eco-metal signoff-metal eco-source eco-source-fails layout-views-metal check-cells-metal \
	utilisation-metal xprop-netlist-metal layout-clocks-metal layout-picture-metal

layout-eco-metal: layout-metal eco-synth
	scripts/run_steps.sh scan-sim-metal equivalence-metal signoff-metal layout-metal-nets

signoff-metal:
	signoff run $(SIGNOFF_ECO_CONFIG) -D build=$(BUILD) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/metal
	signoff run $(SIGNOFF_1GHZ_ECO_CONFIG) -D build=$(BUILD) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/metal_1ghz

# The demonstration change's whole sign-off under the 1 GHz ECO configuration
.PHONY: signoff-metal-demo-1ghz

signoff-metal-demo-1ghz:
	signoff run $(SIGNOFF_1GHZ_ECO_CONFIG) -D build=$(BUILD) -D metal=metal_demo -D eco=eco_demo -j $(SIGNOFF_THREADS) \
	    $(SIGNOFF_ARGS) --out $(BUILD)/signoff/metal_demo_1ghz

# The mode on the released layout with the demonstration change of
# tests/cases/eco_metal_demo, while eco/ holds no change. It keeps to a
# variant and folders of its own, so that the views never come from it and
# the ECO's own sources and netlist stay as they are.
ECO_DEMO = ECO_DIR=tests/cases/eco_metal_demo METAL_VARIANT=metal_demo ECO_SOURCE_DIR=$(BUILD)/eco_demo/source \
	ECO_SYNTH_DIR=$(BUILD)/eco_demo/synth METAL_EQUIVALENCE=metal_demo METAL_HINTS=eco_demo/synth/stages \
	CHECKS_DIR=$(CHECKS_DIR)/demo

.PHONY: eco-metal-demo

eco-metal-demo:
	$(MAKE) --no-print-directory layout-metal $(ECO_DEMO)
	$(MAKE) --no-print-directory eco-synth $(ECO_DEMO)
	$(MAKE) --no-print-directory equivalence-metal $(ECO_DEMO)
	$(MAKE) --no-print-directory scan-sim-metal $(ECO_DEMO)
	signoff run $(SIGNOFF_ECO_CONFIG) -D build=$(BUILD) -D metal=metal_demo -D eco=eco_demo --only frozen,timing -j 4 \
	    --out $(BUILD)/signoff/metal_demo_frozen
	signoff run $(SIGNOFF_1GHZ_ECO_CONFIG) -D build=$(BUILD) -D metal=metal_demo -D eco=eco_demo --only timing -j 4 \
	    --out $(BUILD)/signoff/metal_demo_1ghz_timing
	$(MAKE) --no-print-directory layout-metal-nets $(ECO_DEMO)

# Patched sources
# scripts/eco_source.py writes the ECO's copy of rtl/ and tb/ with
# rtl.patch and tb.patch of ECO_DIR applied, and its design file
# (build/eco/source/design.json, paths into the copy), with the bench runs
# of ECO_DIR/plusargs.txt added. It stops on any reject.
ECO_SOURCE = $(PYTHON) scripts/eco_source.py --rtl-patch $(ECO_DIR)/rtl.patch --tb-patch $(ECO_DIR)/tb.patch

eco-source:
	$(ECO_SOURCE) --plusargs $(ECO_DIR)/plusargs.txt --out $(ECO_SOURCE_DIR)

# The copy must be refused for a test patch of which one hunk does not
# apply, for a patch outside rtl/ and tb/, and for a thirteenth bench run.
ECO_SOURCE_FAILS = $(BUILD)/eco/source_fails

eco-source-fails:
	rm -rf $(ECO_SOURCE_FAILS)
	mkdir -p $(ECO_SOURCE_FAILS)
	$(PYTHON) scripts/eco_source.py --rtl-patch $(ECO_DIR)/rtl.patch --tb-patch tests/cases/eco_source_reject.patch \
	    --plusargs $(ECO_DIR)/plusargs.txt --out $(ECO_SOURCE_FAILS)/reject > $(ECO_SOURCE_FAILS)/reject.log 2>&1; test $$? -eq 1
	grep "tests/cases/eco_source_reject.patch does not apply cleanly" $(ECO_SOURCE_FAILS)/reject.log
	$(PYTHON) scripts/eco_source.py --rtl-patch tests/cases/eco_source_outside.patch --tb-patch $(ECO_DIR)/tb.patch \
	    --plusargs $(ECO_DIR)/plusargs.txt --out $(ECO_SOURCE_FAILS)/outside > $(ECO_SOURCE_FAILS)/outside.log 2>&1; test $$? -eq 1
	grep "changes files outside rtl and tb: constraints/tdisp_engine_func.sdc" $(ECO_SOURCE_FAILS)/outside.log
	$(ECO_SOURCE) --plusargs tests/cases/eco_source_runs.txt --out $(ECO_SOURCE_FAILS)/runs > $(ECO_SOURCE_FAILS)/runs.log 2>&1; \
	    test $$? -eq 1
	grep "bench runs, at most 12" $(ECO_SOURCE_FAILS)/runs.log

# Hand-off views of the metal variant, named here so that they never come
# from the released variant by mistake
layout-views-metal:
	test -s $(METAL_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory layout-views VIEWS_VARIANT=$(METAL_VARIANT)

# Own checks on the metal variant, with their reports under checks/metal
check-cells-metal: $(CELLS_DIR)/approved_cells.txt
	$(PYTHON) scripts/check_cells.py --approved $(CELLS_DIR)/approved_cells.txt --top tdisp_engine \
	    $(addprefix --macro ,$(MACROS)) $(METAL_RESULTS)/6_final.v

utilisation-metal:
	$(MAKE) --no-print-directory utilisation UTILISATION_DEFS=$(METAL_RESULTS)/6_final.def CHECKS_DIR=$(CHECKS_DIR)/metal

xprop-netlist-metal:
	$(MAKE) --no-print-directory xprop-netlist SCAN_DEF=$(METAL_RESULTS)/6_final.def CHECKS_DIR=$(CHECKS_DIR)/metal

layout-clocks-metal:
	DEF_FILE=$(METAL_RESULTS)/6_final.def SDC_FILE=$(METAL_RESULTS)/6_final.sdc \
		SPEF_FILE=$(METAL_RESULTS)/6_final.spef REPORT_FILE=$(METAL_REPORTS)/6_clocks.rpt $(CLOCK_REPORT)

layout-picture-metal:
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		DEF_FILE=$(METAL_RESULTS)/6_final.def IMAGE_FILE=$(METAL_REPORTS)/routed.png \
		$(OPENROAD_BIN) -exit -no_init -threads $(LAYOUT_THREADS) $(LAYOUT_SOURCE)/scripts/layout_picture.tcl

# Own checks on the final design
check-cells-final: $(CELLS_DIR)/approved_cells.txt
	$(PYTHON) scripts/check_cells.py --approved $(CELLS_DIR)/approved_cells.txt --top tdisp_engine \
	    $(addprefix --macro ,$(MACROS)) $(FINAL_RESULTS)/6_final.v

utilisation-final:
	$(MAKE) --no-print-directory utilisation UTILISATION_DEFS=$(FINAL_RESULTS)/6_final.def

scan-sim-final:
	$(MAKE) --no-print-directory scan-sim SCAN_DEF=$(FINAL_RESULTS)/6_final.def

xprop-netlist-final:
	$(MAKE) --no-print-directory xprop-netlist SCAN_DEF=$(FINAL_RESULTS)/6_final.def

# Everything CI runs, each step counted
test:
	scripts/run_steps.sh design-grade-check design-grade-check-fails bench bench-1ghz eco-source xprop xprop-fails cells check-cells cell-check-fails equivalence \
	    layout-place floorplan-check layout-check-fails supply-straps-fails utilisation utilisation-fails scan-sim xprop-netlist early layout-picture

# Protocol models, outside CI
model:
	command -v rumur >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	$(MAKE) -C model model BUILD=$(abspath $(BUILD))

clean:
	rm -rf $(BUILD)/*
