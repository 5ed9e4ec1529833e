# tdisp_engine: RTL to placed database, checks and sign-off

BUILD ?= build
THREADS ?= 8
SIGNOFF_ARGS ?=
SIGNOFF_CONFIG := signoff/tdisp_engine.toml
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

# Function: lock, design, bench, coverage and mutants
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/bench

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

# Whole sign-off from a clean build: layout to GDS and views, the command in
# both modes, then our own checks on the final design and on their bad inputs.
# The read-back of the views compares its slack with the command's report,
# so it runs after the command.
signoff:
	scripts/run_steps.sh layout-eco layout-views signoff-run read-views read-views-fails check-cells-final equivalence-final equivalence-final-fails \
	    layout-eco-metal-fails equivalence-metal-fails layout-clocks layout-clocks-fails \
	    utilisation-final scan-sim-final xprop xprop-netlist-final checks-fails layout-picture-final

# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv
signoff-run: layout-eco
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) -j $(THREADS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/full

# Drop with feed points on the M9 straps at the spacing that the plan's drop
# budget derives, in place of ideal supplies over the whole straps, on the
# variant that the views come from. Outside CI, for the integration notes'
# supply figures.
SIGNOFF_FEEDS_CONFIG := signoff/tdisp_engine_feeds.toml

.PHONY: signoff-feeds

signoff-feeds: layout-eco
	signoff run $(SIGNOFF_FEEDS_CONFIG) -D build=$(BUILD) -D variant=$(VIEWS_VARIANT) --only power,ir -j $(THREADS) \
	    --out $(BUILD)/signoff/feeds

# Macro clocks and the register tree of the released variant on sign-off's
# extraction, one corner a session: arrival, lead, slew and slack into each
# macro, the earliest and latest registers with their paths, and the tree
# level by level
.PHONY: macro-clocks

macro-clocks: layout-eco $(VIEWS_PARASITICS)/parasitics/FF.spef
	mkdir -p $(BUILD)/clocks
	for pair in slow:SS fast:FF; do \
	  corner=$${pair%:*}; process=$${pair#*:}; \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 DEF_FILE=$(VIEWS_RESULTS)/6_final.def \
	    SPEF_FILE=$(VIEWS_PARASITICS)/parasitics/$$process.spef SDC_FILE=constraints/tdisp_engine_func.sdc \
	    CORNER=$$corner REPORT_FILE=$(BUILD)/clocks/macro_clocks_$$corner.rpt TREE_FILE=$(BUILD)/clocks/tree_$$corner.tsv \
	    $(OPENROAD_BIN) -exit -no_init -threads $(LAYOUT_THREADS) scripts/macro_clocks.tcl \
	    > $(BUILD)/clocks/macro_clocks_$$corner.log 2>&1 || { tail -20 $(BUILD)/clocks/macro_clocks_$$corner.log; exit 1; }; \
	done
	cat $(BUILD)/clocks/macro_clocks_slow.rpt $(BUILD)/clocks/macro_clocks_fast.rpt

# Metal-only ECO of the patch in ECO_DIR (eco/ by default: metal.tcl for the
# layout, rtl.patch for the RTL), then on its result the scan shift, the
# equivalence with the patched RTL and the sign-off under the ECO's own
# configuration, each in folders of its own
SIGNOFF_ECO_CONFIG := signoff/tdisp_engine_eco.toml

.PHONY: layout-eco-metal signoff-metal

layout-eco-metal: layout-metal
	scripts/run_steps.sh scan-sim-metal equivalence-metal signoff-metal

signoff-metal:
	signoff run $(SIGNOFF_ECO_CONFIG) -D build=$(BUILD) -j $(THREADS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/metal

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
	scripts/run_steps.sh bench xprop xprop-fails cells check-cells cell-check-fails equivalence \
	    layout-place floorplan-check layout-check-fails supply-straps-fails utilisation utilisation-fails scan-sim xprop-netlist early layout-picture

# Protocol models, outside CI
model:
	command -v rumur >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	$(MAKE) -C model model BUILD=$(abspath $(BUILD))

clean:
	rm -rf $(BUILD)/*
