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

.PHONY: supply-straps-fails checks checks-fails scan-sim scan-sim-fails scan-sim-metal utilisation utilisation-fails hold-classes hold-classes-eco hold-classes-fails

checks: scan-sim xprop utilisation

# Every case below must be refused by the check itself. A check that can't run
# exits 2, which fails these targets too.
checks-fails: scan-sim-fails xprop-fails utilisation-fails hold-classes-fails shift-window-fails group-timing-fails aux-markers-fails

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

# The metal variant of a metal-only ECO
scan-sim-metal:
	$(SCAN_SIM) --def $(METAL_RESULTS)/6_final.def --out $(CHECKS_DIR)/metal/scan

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

# Hand-off views, read back as a top reads them. Hold in each mode at each
# corner must keep the ECO stage's margin and agree with sign-off's own
# figure on the same build within the tolerance, and the timing model's
# worst port slack of each group must agree with the netlist's within its
# own tolerance (integration notes, Views). The figure comes from the
# sign-off run of the metal variant (make signoff-metal), whose views make
# signoff builds.
READ_VIEWS_DIR ?= $(abspath $(BUILD))/views
SIGNOFF_REPORT ?= $(abspath $(BUILD))/signoff/full/report.json
VIEWS_HOLD_MARGIN := $(shell sed -n 's/^export ECO_HOLD_MARGIN *= *//p' flow/config.mk)
VIEWS_HOLD_TOLERANCE = 0.1
VIEWS_MODEL_TOLERANCE = 2
READ_VIEWS = PLATFORM_DIR=$(PLATFORM_DIR) VIEWS_HOLD_MARGIN=$(VIEWS_HOLD_MARGIN) VIEWS_HOLD_TOLERANCE=$(VIEWS_HOLD_TOLERANCE) \
	VIEWS_MODEL_TOLERANCE=$(VIEWS_MODEL_TOLERANCE) $(OPENROAD_BIN) -exit -no_init -threads 2 scripts/read_views.tcl
EDIT_REPORT = $(PYTHON) scripts/edit_report.py $(SIGNOFF_REPORT)

.PHONY: read-views read-views-fails read-views-refused

read-views:
	VIEWS_DIR=$(READ_VIEWS_DIR) READ_VIEWS_OUT=$(CHECKS_DIR)/read_views SIGNOFF_REPORT=$(SIGNOFF_REPORT) $(READ_VIEWS)

# The same at 1 GHz: the grade's SDC views against the grade's sign-off report
SIGNOFF_1GHZ_REPORT ?= $(abspath $(BUILD))/signoff/full_1ghz/report.json
VIEWS_1GHZ_SDC = $(foreach mode,func shift,$(foreach corner,slow fast, \
	VIEW_SDC_$(mode)_$(corner)=tdisp_engine_1ghz_$(mode)_$(corner).sdc))

.PHONY: read-views-1ghz

read-views-1ghz:
	$(VIEWS_1GHZ_SDC) VIEWS_DIR=$(READ_VIEWS_DIR) READ_VIEWS_OUT=$(CHECKS_DIR)/read_views_1ghz \
	    SIGNOFF_REPORT=$(SIGNOFF_1GHZ_REPORT) $(READ_VIEWS)

# Bad cases: the views without their LEF, with one net cut from the slow
# SPEF, with hold under the margin, and hold apart from sign-off's; then no
# sign-off report, a report without one of the figures, and a timing model
# whose clk_msg outputs leave later than the netlist's.
READ_VIEWS_CASES = no_lef cut_spef low_hold apart no_report no_figure model_late
READ_VIEWS_JOBS ?= 4

.PHONY: $(addprefix read-views-case-,$(READ_VIEWS_CASES))

read-views-fails:
	$(MAKE) --no-print-directory -j $(READ_VIEWS_JOBS) $(addprefix read-views-case-,$(READ_VIEWS_CASES))

read-views-case-no_lef:
	rm -rf $(CHECKS_DIR)/views_no_lef
	mkdir -p $(CHECKS_DIR)/views_no_lef
	ln -s $(READ_VIEWS_DIR)/* $(CHECKS_DIR)/views_no_lef/
	rm $(CHECKS_DIR)/views_no_lef/tdisp_engine.lef
	VIEWS_DIR=$(CHECKS_DIR)/views_no_lef READ_VIEWS_OUT=$(CHECKS_DIR)/read_views_no_lef SIGNOFF_REPORT=$(SIGNOFF_REPORT) \
	    $(READ_VIEWS) > $(CHECKS_DIR)/read_views_no_lef.log 2>&1; test $$? -eq 1
	grep "^FAIL" $(CHECKS_DIR)/read_views_no_lef.log
	grep -q "FAIL missing view tdisp_engine.lef" $(CHECKS_DIR)/read_views_no_lef.log

read-views-case-cut_spef:
	rm -rf $(CHECKS_DIR)/views_cut_spef
	mkdir -p $(CHECKS_DIR)/views_cut_spef
	ln -s $(READ_VIEWS_DIR)/* $(CHECKS_DIR)/views_cut_spef/
	rm $(CHECKS_DIR)/views_cut_spef/tdisp_engine_slow.spef
	awk '/^\*D_NET/ && !cut {skip = 1} !skip {print} /^\*END/ && skip {skip = 0; cut = 1}' \
	    $(READ_VIEWS_DIR)/tdisp_engine_slow.spef > $(CHECKS_DIR)/views_cut_spef/tdisp_engine_slow.spef
	VIEWS_DIR=$(CHECKS_DIR)/views_cut_spef READ_VIEWS_OUT=$(CHECKS_DIR)/read_views_cut_spef SIGNOFF_REPORT=$(SIGNOFF_REPORT) \
	    $(READ_VIEWS) > $(CHECKS_DIR)/read_views_cut_spef.log 2>&1; test $$? -eq 1
	grep -q "FAIL SPEF slow: 1 drivers not annotated" $(CHECKS_DIR)/read_views_cut_spef.log

read-views-case-low_hold:
	$(MAKE) --no-print-directory read-views-refused CASE=low_hold \
	    EXPECT="FAIL hold func at fast: .* under the $(VIEWS_HOLD_MARGIN) ps margin" UNEXPECTED="beyond the"

read-views-case-apart:
	$(MAKE) --no-print-directory read-views-refused CASE=apart \
	    EXPECT="FAIL hold func at fast: .* beyond the $(VIEWS_HOLD_TOLERANCE) ps tolerance" UNEXPECTED="under the"

read-views-case-no_report:
	$(MAKE) --no-print-directory read-views-refused CASE=no_report EXPECT="FAIL no sign-off report"

read-views-case-no_figure:
	$(MAKE) --no-print-directory read-views-refused CASE=no_figure \
	    EXPECT="FAIL sign-off report has no hold_slack_shift_FF_ns"

read-views-case-model_late:
	$(MAKE) --no-print-directory read-views-refused CASE=model_late CASE_ENV="VIEW_CORNERS=slow" \
	    EXPECT="FAIL timing model setup out clk_msg at slow: .* beyond the $(VIEWS_MODEL_TOLERANCE) ps tolerance" \
	    UNEXPECTED="\(missing view\|Liberty\|hold \|setup in\|out clk_core\|out clk_axi\)"

# One bad case of the read-back, on the views and sign-off report of the
# build. The views of low_hold take 10 ps more hold uncertainty in the
# functional SDC at the fast corner, on each clock and between each pair of
# clocks, and its report 10 ps less hold there, so that the two still agree.
# (An uncertainty on all clocks alone left the pairs' own values, and on
# release 1.4.1's layout the worst hold at FF runs from clk_core to clk_axi.)
# apart gives sign-off 5 ps more hold than the views read. model_late moves every clock-to-output arc of clk_msg in the
# slow Liberty three tolerances later, and reads the slow corner alone.
BAD_VIEWS = $(CHECKS_DIR)/views_$(CASE)
BAD_REPORT = $(CHECKS_DIR)/report_$(CASE).json
MODEL_SHIFT_PS = $(shell $(PYTHON) -c "print(3 * $(VIEWS_MODEL_TOLERANCE))")

read-views-refused:
	rm -rf $(BAD_VIEWS) $(BAD_REPORT) $(CHECKS_DIR)/read_views_$(CASE)
	mkdir -p $(BAD_VIEWS)
	ln -s $(READ_VIEWS_DIR)/* $(BAD_VIEWS)/
	case $(CASE) in \
	  low_hold) \
	    rm $(BAD_VIEWS)/tdisp_engine_func_fast.sdc; \
	    perl -pe 's/^(set_clock_uncertainty\b.*?-hold\s+)([0-9.]+)/$$1 . ($$2 + 10)/e' \
	      $(READ_VIEWS_DIR)/tdisp_engine_func_fast.sdc > $(BAD_VIEWS)/tdisp_engine_func_fast.sdc; \
	    grep -q -- "-hold 18 clk_core" $(BAD_VIEWS)/tdisp_engine_func_fast.sdc || exit 1; \
	    $(EDIT_REPORT) $(BAD_REPORT) hold_slack_func_FF_ns -0.010;; \
	  apart) $(EDIT_REPORT) $(BAD_REPORT) hold_slack_func_FF_ns +0.005;; \
	  no_figure) $(EDIT_REPORT) $(BAD_REPORT) hold_slack_shift_FF_ns drop;; \
	  model_late) \
	    cp $(SIGNOFF_REPORT) $(BAD_REPORT); \
	    rm $(BAD_VIEWS)/tdisp_engine_slow.lib; \
	    $(PYTHON) scripts/shift_liberty_arcs.py $(READ_VIEWS_DIR)/tdisp_engine_slow.lib $(BAD_VIEWS)/tdisp_engine_slow.lib \
	      --clock clk_msg --type rising_edge --ps $(MODEL_SHIFT_PS) || exit 1;; \
	esac
	VIEWS_DIR=$(BAD_VIEWS) READ_VIEWS_OUT=$(CHECKS_DIR)/read_views_$(CASE) SIGNOFF_REPORT=$(BAD_REPORT) $(CASE_ENV) \
	    $(READ_VIEWS) > $(CHECKS_DIR)/read_views_$(CASE).log 2>&1; test $$? -eq 1
	grep "^FAIL" $(CHECKS_DIR)/read_views_$(CASE).log
	grep -q "$(EXPECT)" $(CHECKS_DIR)/read_views_$(CASE).log
	! grep "^FAIL.*$(or $(UNEXPECTED),missing view)" $(CHECKS_DIR)/read_views_$(CASE).log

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

# A buffer on a clock net has no hold path to be classed by. The session
# log takes a name of its own, so that the table of make hold-classes stays.
hold-classes-fails:
	! $(MAKE) --no-print-directory layout-run SCRIPT=scripts/hold_classes.tcl HOLD_STAGE=6_final RUN_LOG=hold_classes_edited \
	    HOLD_CLASS_EDIT=$(abspath tests/cases/hold_buffer_on_clock.tcl) > $(LAYOUT_LOGS)/hold_classes_fails.log 2>&1
	grep "FLW-0961" $(LAYOUT_LOGS)/hold_classes_fails.log
	grep -q "unclassified: hold_on_clock: no hold path" $(LAYOUT_LOGS)/hold_classes_fails.log

# Shift-mode window of clk_msg
# scan_en and the chain 14 hop timed at both edges of the window that the
# shift constraints give clk_msg, at each corner, on sign-off's extraction
# of the variant that the views come from. The top's scan_en budget against
# clk_core is the integration notes' (Scan).
SHIFT_WINDOW_DIR = $(CHECKS_DIR)/shift_window
SHIFT_WINDOW = PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(VIEWS_RESULTS)/6_final.def \
	SDC_FILE=constraints/tdisp_engine_shift.sdc SCAN_EN_MIN=0 SCAN_EN_MAX=5000 \
	$(OPENROAD_BIN) -exit -no_init -threads 1 scripts/shift_window.tcl

.PHONY: shift-window shift-window-slow shift-window-fast shift-window-fails group-timing group-timing-fails

shift-window: shift-window-slow shift-window-fast
	cat $(SHIFT_WINDOW_DIR)/slow.rpt $(SHIFT_WINDOW_DIR)/fast.rpt

shift-window-slow shift-window-fast: shift-window-%: $(VIEWS_PARASITICS)/parasitics/FF.spef
	mkdir -p $(SHIFT_WINDOW_DIR)
	CORNER=$* SPEF_FILE=$(VIEWS_PARASITICS)/parasitics/$(if $(filter slow,$*),SS,FF).spef \
	    REPORT_FILE=$(SHIFT_WINDOW_DIR)/$*.rpt $(SHIFT_WINDOW) > $(SHIFT_WINDOW_DIR)/$*.log 2>&1 \
	    || { tail -20 $(SHIFT_WINDOW_DIR)/$*.log; exit 1; }

# An early edge 50 ps beyond the point where scan_en's setup at the clk_msg
# flops runs out at SS must fail that setup, and a late edge 50 ps beyond
# the point where their hold runs out at FF must fail that hold. The points
# come from the window's own reports of this layout, written again here in
# a folder of their own so that the lane that runs shift-window is not
# raced: fixed edges 500 ps and 100 ps beyond the window failed on release
# 1.4's layout, and the late one passed on release 1.4.1's, whose hold there
# reads +158.2 ps.
SHIFT_FAILS_DIR = $(SHIFT_WINDOW_DIR)/fails
SHIFT_EDGE = awk -v edge=$(1) -v kind=$(2) '$$2 == edge && $$3 == "scan_en" && $$4 == "clk_msg" && $$5 == kind {print $$6 + 0; found = 1} END {if (!found) exit 1}'
SHIFT_WINDOW_EDGE = sed -n 's/.*clk_msg \([0-9.]*\) ps early to \([0-9.]*\) ps late.*/$(1)/p'

shift-window-fails: $(VIEWS_PARASITICS)/parasitics/FF.spef
	mkdir -p $(SHIFT_FAILS_DIR)
	CORNER=slow SPEF_FILE=$(VIEWS_PARASITICS)/parasitics/SS.spef REPORT_FILE=$(SHIFT_FAILS_DIR)/slow.rpt \
	    $(SHIFT_WINDOW) > $(SHIFT_FAILS_DIR)/slow.log 2>&1
	CORNER=fast SPEF_FILE=$(VIEWS_PARASITICS)/parasitics/FF.spef REPORT_FILE=$(SHIFT_FAILS_DIR)/fast.rpt \
	    $(SHIFT_WINDOW) > $(SHIFT_FAILS_DIR)/fast.log 2>&1
	early=$$($(call SHIFT_WINDOW_EDGE,\1) $(SHIFT_FAILS_DIR)/slow.rpt) && test -n "$$early" && \
	  slack=$$($(call SHIFT_EDGE,early,setup) $(SHIFT_FAILS_DIR)/slow.rpt) && \
	  bad=$$(awk -v w=$$early -v s=$$slack 'BEGIN {print w + s + 50}') && echo "early edge $$early ps, setup +$$slack ps, bad edge $$bad ps" && \
	  { MSG_EARLY=$$bad CORNER=slow SPEF_FILE=$(VIEWS_PARASITICS)/parasitics/SS.spef REPORT_FILE=$(SHIFT_FAILS_DIR)/early_bad.rpt \
	    $(SHIFT_WINDOW) > $(SHIFT_FAILS_DIR)/early_bad.log 2>&1; test $$? -eq 1; }
	grep "^FAIL scan_en clk_msg setup at slow, early" $(SHIFT_FAILS_DIR)/early_bad.rpt
	late=$$($(call SHIFT_WINDOW_EDGE,\2) $(SHIFT_FAILS_DIR)/fast.rpt) && test -n "$$late" && \
	  slack=$$($(call SHIFT_EDGE,late,hold) $(SHIFT_FAILS_DIR)/fast.rpt) && \
	  bad=$$(awk -v w=$$late -v s=$$slack 'BEGIN {print w + s + 50}') && echo "late edge $$late ps, hold +$$slack ps, bad edge $$bad ps" && \
	  { MSG_LATE=$$bad CORNER=fast SPEF_FILE=$(VIEWS_PARASITICS)/parasitics/FF.spef REPORT_FILE=$(SHIFT_FAILS_DIR)/late_bad.rpt \
	    $(SHIFT_WINDOW) > $(SHIFT_FAILS_DIR)/late_bad.log 2>&1; test $$? -eq 1; }
	grep "^FAIL scan_en clk_msg hold at fast, late" $(SHIFT_FAILS_DIR)/late_bad.rpt

# Worst paths by group of the routed block at each grade: setup at SS and
# hold at FF. Recorded, not judged; a group with no path stops it.
GROUP_TIMING_DIR = $(abspath $(BUILD))/group_timing
GROUP_TIMING = PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(VIEWS_RESULTS)/6_final.def \
	$(OPENROAD_BIN) -exit -no_init -threads 1 scripts/group_timing.tcl
GROUP_TIMING_GRADES = 900mhz:constraints/tdisp_engine_func.sdc 1ghz:constraints/tdisp_engine_func_1ghz.sdc

group-timing: $(VIEWS_PARASITICS)/parasitics/FF.spef
	mkdir -p $(GROUP_TIMING_DIR)
	for grade in $(GROUP_TIMING_GRADES); do \
	  name=$${grade%%:*}; sdc=$${grade#*:}; \
	  for pair in slow:SS fast:FF; do \
	    corner=$${pair%:*}; process=$${pair#*:}; \
	    CORNER=$$corner SPEF_FILE=$(VIEWS_PARASITICS)/parasitics/$$process.spef SDC_FILE=$$sdc \
	      REPORT_FILE=$(GROUP_TIMING_DIR)/$${name}_$$corner.rpt $(GROUP_TIMING) > $(GROUP_TIMING_DIR)/$${name}_$$corner.log 2>&1 \
	      || { tail -20 $(GROUP_TIMING_DIR)/$${name}_$$corner.log; exit 1; }; \
	  done; \
	done
	cat $(GROUP_TIMING_DIR)/*_slow.rpt $(GROUP_TIMING_DIR)/*_fast.rpt

# Constraints without clocks leave every group empty, which must stop it.
group-timing-fails: $(VIEWS_PARASITICS)/parasitics/FF.spef
	mkdir -p $(GROUP_TIMING_DIR)
	CORNER=slow SPEF_FILE=$(VIEWS_PARASITICS)/parasitics/SS.spef SDC_FILE=tests/cases/group_timing_no_clocks.sdc \
	    REPORT_FILE=$(GROUP_TIMING_DIR)/bad.rpt \
	    $(GROUP_TIMING) > $(GROUP_TIMING_DIR)/bad.log 2>&1; test $$? -eq 2
	grep "^FAIL S3 s3_flagged: no path" $(GROUP_TIMING_DIR)/bad.log

# V5.M6.AUX.2 markers of the sign-off DRC run by window, split into the
# grid's cuts and the router's, and the nets that cross each macro stack on
# M6. Records, not checks: they read a finished build and its sign-off run,
# and write into CHECKS_DIR, which may be given apart from the build.
MARKERS_DEF ?= $(FINAL_RESULTS)/6_final.def
# The nets over the stacks are counted on global routing's guides, so on the
# routed base variant that they belong to (the ECO stage changes a few nets).
STACK_NETS_DEF ?= $(LAYOUT_RESULTS)/6_final.def
MARKERS_DRC ?= $(abspath $(BUILD))/signoff/full/drc
MARKERS_GUIDE ?= $(LAYOUT_RESULTS)/route.guide
AUX_MARKERS = $(PYTHON) scripts/aux_markers.py --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
AUX_CASE = tests/cases/aux_markers
AUX_CASE_RUN = $(AUX_MARKERS) --def $(AUX_CASE)/routed.def --columns 2 --rows 1
AUX_FAILS_DIR = $(CHECKS_DIR)/aux_markers_fails

.PHONY: aux-markers aux-markers-fails stack-nets

aux-markers:
	@mkdir -p $(CHECKS_DIR)
	$(AUX_MARKERS) --def $(MARKERS_DEF) --drc $(MARKERS_DRC) \
	    --lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef --lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
	    --report $(CHECKS_DIR)/aux_markers.txt

stack-nets:
	@mkdir -p $(CHECKS_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(STACK_NETS_DEF) REPORT_FILE=$(CHECKS_DIR)/stack_nets.txt \
	    $(if $(wildcard $(MARKERS_GUIDE)),GUIDE_FILE=$(MARKERS_GUIDE)) \
	    $(PNR_EXE) -exit -no_init -threads $(CHECK_THREADS) scripts/stack_nets.tcl

# The small case reads whole first. The same DRC folder must then be refused
# with a marker line cut short, with a window's GDS gone, and with a whole
# window gone, whose markers then lie in no window. The stack count must stop
# on the case's DEF, which places no macro.
aux-markers-fails:
	rm -rf $(AUX_FAILS_DIR) && mkdir -p $(AUX_FAILS_DIR)
	$(AUX_CASE_RUN) --drc $(AUX_CASE)/drc > $(AUX_FAILS_DIR)/whole.txt
	grep -q "^markers: 8 V5.M6.AUX.2 .*6 on router cuts, 2 on grid cuts" $(AUX_FAILS_DIR)/whole.txt
	cp -r $(AUX_CASE)/drc $(AUX_FAILS_DIR)/unparsed
	cat $(AUX_CASE)/unparsed_line.txt >> $(AUX_FAILS_DIR)/unparsed/violations.txt
	$(AUX_CASE_RUN) --drc $(AUX_FAILS_DIR)/unparsed 2> $(AUX_FAILS_DIR)/unparsed.txt; test $$? -eq 1
	grep "violations.txt:10: expected 'RULE x1 y1 x2 y2'" $(AUX_FAILS_DIR)/unparsed.txt
	cp -r $(AUX_CASE)/drc $(AUX_FAILS_DIR)/no_gds && rm $(AUX_FAILS_DIR)/no_gds/window0.gds
	$(AUX_CASE_RUN) --drc $(AUX_FAILS_DIR)/no_gds 2> $(AUX_FAILS_DIR)/no_gds.txt; test $$? -eq 1
	grep "window 0 has no window0.gds" $(AUX_FAILS_DIR)/no_gds.txt
	cp -r $(AUX_CASE)/drc $(AUX_FAILS_DIR)/no_window && rm $(AUX_FAILS_DIR)/no_window/window1.*
	$(AUX_CASE_RUN) --drc $(AUX_FAILS_DIR)/no_window 2> $(AUX_FAILS_DIR)/no_window.txt; test $$? -eq 1
	grep "lies in none of the 1 windows' tiles" $(AUX_FAILS_DIR)/no_window.txt
	PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(AUX_CASE)/routed.def REPORT_FILE=$(AUX_FAILS_DIR)/stack_nets.txt \
	    $(PNR_EXE) -exit -no_init -threads 1 scripts/stack_nets.tcl > $(AUX_FAILS_DIR)/stack_nets.log 2>&1; \
	    test $$? -eq 2
	grep "places no macro" $(AUX_FAILS_DIR)/stack_nets.log
