# Scan shift simulation and utilisation of the placed design

CHECKS_DIR ?= $(abspath $(BUILD))/checks
CHECK_THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
MACRO_MODELS ?= $(shell sed -e 's:\(#\|//\).*::' rtl/models.f)

# The final DEF takes the place of the placed one once the layout is routed.
SCAN_DEF ?= $(LAYOUT_RESULTS)/3_place.def
UTILISATION_DEFS ?= $(LAYOUT_RESULTS)/3_place.def

# The plan puts the placed design at about 58%, with the tree, hold and port
# buffers in. The ceiling is the floorplan check's.
UTILISATION_START = 54
UTILISATION_MAX = 64

SCAN_SIM = scripts/scan_shift_sim --platform $(PLATFORM_DIR) --threads $(CHECK_THREADS) \
	$(addprefix --model ,$(MACRO_MODELS))
UTILISATION = scripts/check_utilisation --platform $(PLATFORM_DIR) --start $(UTILISATION_START) \
	--max $(UTILISATION_MAX)

.PHONY: supply-straps-fails checks checks-fails scan-sim scan-sim-fails utilisation utilisation-fails hold-classes hold-classes-eco hold-classes-fails

checks: scan-sim xprop utilisation

# Every case below must be refused by the check itself. A check that can't run
# exits 2, which fails these targets too.
checks-fails: scan-sim-fails xprop-fails utilisation-fails hold-classes-fails

# A missing layout is built first.
$(LAYOUT_RESULTS)/2_floorplan.odb $(LAYOUT_RESULTS)/3_place.odb:
	$(MAKE) --no-print-directory layout-place

# Supply straps below M8
# A one-cut-wide M7 strap, a long 24 nm M5 wire and the same wire drawn in
# overlapping pieces shorter than 1 um must each be refused by the floorplan
# check's own line, whatever else it finds in the case.
SUPPLY_STRAP_CASES = supply_m7_strap supply_m5_wire supply_m5_pieces

supply-straps-fails:
	@mkdir -p $(CHECKS_DIR)
	for case in $(SUPPLY_STRAP_CASES); do \
	    PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=tests/cases/$$case/placed.def \
	        LAYOUT_CONFIG=tests/cases/floorplan_bad/config.mk \
	        $(OPENROAD_BIN) -exit -no_init -threads 1 scripts/check_floorplan.tcl > $(CHECKS_DIR)/$$case.txt 2>&1; \
	    test $$? -eq 1 || exit 1; \
	    grep "^FAIL  supply straps only on M8 and M9" $(CHECKS_DIR)/$$case.txt || exit 1; \
	done

# Scan shift
scan-sim: $(SCAN_DEF)
	$(SCAN_SIM) --def $< --out $(CHECKS_DIR)/scan

# The gate case leaves every chain whole, so only the simulation can refuse it.
scan-sim-fails: $(SCAN_DEF)
	$(SCAN_SIM) --def $< --edit tests/cases/scan_chain_cut.tcl --out $(CHECKS_DIR)/scan_cut; \
	    test $$? -eq 1
	$(SCAN_SIM) --def $< --edit tests/cases/scan_chains_swapped.tcl --out $(CHECKS_DIR)/scan_swapped; \
	    test $$? -eq 1
	$(SCAN_SIM) --def $< --edit tests/cases/scan_gate_closed.tcl --out $(CHECKS_DIR)/scan_gate; \
	    test $$? -eq 1
	grep -q "FAIL simulation" $(CHECKS_DIR)/scan_gate/report.txt

# Utilisation
utilisation: $(LAYOUT_RESULTS)/2_floorplan.def $(UTILISATION_DEFS)
	$(UTILISATION) --floorplan $< $(addprefix --placed ,$(UTILISATION_DEFS)) \
	    --report $(CHECKS_DIR)/utilisation.txt

# Both the start and the placed figure of the case are out of bounds.
utilisation-fails:
	$(UTILISATION) --floorplan tests/cases/utilisation_bad/floorplan.def \
	    --placed tests/cases/utilisation_bad/placed.def --report $(CHECKS_DIR)/utilisation_fails.txt; \
	    test $$? -eq 1
	grep -q "UTILISATION FAIL (2)" $(CHECKS_DIR)/utilisation_fails.txt

# Hand-off views, read back as a top reads them. The bad cases leave out
# the LEF, and one net's parasitics of the slow SPEF.
READ_VIEWS_DIR ?= $(abspath $(BUILD))/views
READ_VIEWS = PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD_BIN) -exit -no_init -threads 2 scripts/read_views.tcl

.PHONY: read-views read-views-fails

read-views:
	VIEWS_DIR=$(READ_VIEWS_DIR) READ_VIEWS_OUT=$(CHECKS_DIR)/read_views $(READ_VIEWS)

# The same views with the LEF taken away must be refused.
read-views-fails:
	rm -rf $(CHECKS_DIR)/views_no_lef
	mkdir -p $(CHECKS_DIR)/views_no_lef
	ln -s $(READ_VIEWS_DIR)/* $(CHECKS_DIR)/views_no_lef/
	rm $(CHECKS_DIR)/views_no_lef/tdisp_engine.lef
	VIEWS_DIR=$(CHECKS_DIR)/views_no_lef READ_VIEWS_OUT=$(CHECKS_DIR)/read_views_no_lef $(READ_VIEWS) \
	    > $(CHECKS_DIR)/read_views_no_lef.log 2>&1; test $$? -eq 1
	grep "^FAIL" $(CHECKS_DIR)/read_views_no_lef.log
	grep -q "FAIL missing view tdisp_engine.lef" $(CHECKS_DIR)/read_views_no_lef.log
	rm -rf $(CHECKS_DIR)/views_cut_spef
	mkdir -p $(CHECKS_DIR)/views_cut_spef
	ln -s $(READ_VIEWS_DIR)/* $(CHECKS_DIR)/views_cut_spef/
	rm $(CHECKS_DIR)/views_cut_spef/tdisp_engine_slow.spef
	awk '/^\*D_NET/ && !cut {skip = 1} !skip {print} /^\*END/ && skip {skip = 0; cut = 1}' \
	    $(READ_VIEWS_DIR)/tdisp_engine_slow.spef > $(CHECKS_DIR)/views_cut_spef/tdisp_engine_slow.spef
	VIEWS_DIR=$(CHECKS_DIR)/views_cut_spef READ_VIEWS_OUT=$(CHECKS_DIR)/read_views_cut_spef $(READ_VIEWS) \
	    > $(CHECKS_DIR)/read_views_cut_spef.log 2>&1; test $$? -eq 1
	grep -q "FAIL SPEF slow: 1 drivers not annotated" $(CHECKS_DIR)/read_views_cut_spef.log

# Hold buffers by class of path, stage by stage, on the saved databases
HOLD_STAGES = 4_cts 5_1_grt 6_final

hold-classes:
	for stage in $(HOLD_STAGES); do \
	  $(MAKE) --no-print-directory layout-run SCRIPT=scripts/hold_classes.tcl HOLD_STAGE=$$stage \
	    > $(LAYOUT_LOGS)/hold_classes_$$stage.log 2>&1 || { tail -5 $(LAYOUT_LOGS)/hold_classes_$$stage.log; exit 1; }; \
	  sed -n '/^hold classes of/,/^scan hops/p' $(LAYOUT_LOGS)/hold_classes_$$stage.log; \
	done

# The ECO variant holds no earlier stage, so its buffers are classed in one
# column.
hold-classes-eco:
	$(MAKE) --no-print-directory layout-run SCRIPT=scripts/hold_classes.tcl HOLD_STAGE=6_final FLOW_VARIANT=$(FINAL_VARIANT) \
	    > $(FINAL_LOGS)/hold_classes_6_final.log 2>&1 || { tail -5 $(FINAL_LOGS)/hold_classes_6_final.log; exit 1; }
	sed -n '/^hold classes of/,/^scan hops/p' $(FINAL_LOGS)/hold_classes_6_final.log

# A buffer on a clock net has no hold path to be classed by.
hold-classes-fails:
	! $(MAKE) --no-print-directory layout-run SCRIPT=scripts/hold_classes.tcl HOLD_STAGE=6_final \
	    HOLD_CLASS_EDIT=$(abspath tests/cases/hold_buffer_on_clock.tcl) > $(LAYOUT_LOGS)/hold_classes_fails.log 2>&1
	grep "FLW-0961" $(LAYOUT_LOGS)/hold_classes_fails.log
	grep -q "unclassified: hold_on_clock: no hold path" $(LAYOUT_LOGS)/hold_classes_fails.log
