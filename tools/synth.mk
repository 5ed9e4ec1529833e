# Cell list, synthesis (gatesyn) and equivalence (eqcheck) of tdisp_engine

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
export FLOW_HOME

CELLS_DIR := $(BUILD)/cells
SYNTH_DIR := $(BUILD)/synth
EQCHECK_DIR := $(BUILD)/eqcheck

RTL_LIST := rtl/files.f
RTL_FILES := $(shell sed -e 's/\#.*//' -e 's://.*::' $(RTL_LIST) 2>/dev/null)
FUNC_SDC := constraints/tdisp_engine_func_1ghz.sdc
MACROS := fakeregfile_128x64 fakeram7_64x256

# An x in the reference lets any value pass under dont_care; read findings.txt before changing this.
EQCHECK_GOLDEN_X ?= free
EQCHECK_BUDGET_S ?= 3600

.PHONY: cells synth check-cells eqcheck

# Cell list
cells: $(CELLS_DIR)/approved_cells.txt

$(CELLS_DIR)/approved_cells.txt $(CELLS_DIR)/dont_use_cells.txt &: scripts/cell_list.py
	$(PYTHON) scripts/cell_list.py --platform $(FLOW_HOME)/platforms/asap7 --out $(CELLS_DIR)

# Synthesis
# THREADS sets the thread count. The netlist came out the same on three threads
# as on eight. $(call synthesize,OUT_DIR[,FILE_LIST]) runs the script into
# OUT_DIR, on rtl/files.f unless another list is given, so the release and
# the ECO's patched RTL go through the same recipe.
THREADS ?= 8
synth: $(SYNTH_DIR)/tdisp_engine.v

define synthesize
@mkdir -p $(1)
rm -rf $(1)/stages
SYNTH_THREADS=$(THREADS) gatesyn --run-record $(1)/run.json tools/synth.tcl $(1) $(CELLS_DIR)/dont_use_cells.txt $(2) \
    > $(1)/synth.log 2>&1 || { tail -40 $(1)/synth.log; exit 1; }
@grep -h "FLOW-040\|PROOF-001" $(1)/synth.log
endef

$(SYNTH_DIR)/tdisp_engine.v: tools/synth.tcl $(RTL_LIST) $(RTL_FILES) $(FUNC_SDC) $(CELLS_DIR)/dont_use_cells.txt
	$(call synthesize,$(SYNTH_DIR))

# Resynthesis of the ECO's patched copy of rtl/ (make eco-source), whose
# netlist is files.synth of the ECO's sign-off. The script resolves a
# relative path from the repository root, so the copy's list is written
# with absolute paths.
ECO_SOURCE_DIR ?= $(BUILD)/eco/source
ECO_SYNTH_DIR ?= $(BUILD)/eco/synth
ECO_RTL_FILES = $(addprefix $(ECO_SOURCE_DIR)/,$(shell sed -e 's/\#.*//' -e 's://.*::' $(ECO_SOURCE_DIR)/$(RTL_LIST) 2>/dev/null))

.PHONY: eco-synth

eco-synth: eco-source
	$(MAKE) --no-print-directory $(ECO_SYNTH_DIR)/tdisp_engine.v

$(ECO_SYNTH_DIR)/tdisp_engine.v: tools/synth.tcl $(ECO_SOURCE_DIR)/$(RTL_LIST) $(ECO_RTL_FILES) $(FUNC_SDC) \
		$(CELLS_DIR)/dont_use_cells.txt
	@mkdir -p $(ECO_SYNTH_DIR)
	sed -e 's/\#.*//' -e 's://.*::' -e '/^[[:space:]]*$$/d' -e 's:^[[:space:]]*:$(abspath $(ECO_SOURCE_DIR))/:' \
	    $(ECO_SOURCE_DIR)/$(RTL_LIST) > $(ECO_SYNTH_DIR)/files.f
	$(call synthesize,$(ECO_SYNTH_DIR),$(ECO_SYNTH_DIR)/files.f)

check-cells: $(SYNTH_DIR)/tdisp_engine.v $(CELLS_DIR)/approved_cells.txt
	$(PYTHON) scripts/check_cells.py --approved $(CELLS_DIR)/approved_cells.txt --top tdisp_engine \
	    $(addprefix --macro ,$(MACROS)) $(SYNTH_DIR)/tdisp_engine.v

# Equivalence
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real build folder and
# reads everything from the folders below it. The scan outputs are not compared, as the chains rewire them.
$(EQCHECK_DIR)/ref/tdisp_engine.v: $(RTL_LIST) $(RTL_FILES) $(SYNTH_DIR)/tdisp_engine.v
	@mkdir -p $(@D)
	gatesyn ref --top tdisp_engine --ignore-assertions $$(sed 's/^/--lib /' $(SYNTH_DIR)/libraries.txt) \
	    --remove-port scan_out --findings $(@D)/findings.txt -o $@ $(RTL_FILES) \
	    > $(@D)/ref.log 2>&1 || { tail -20 $(@D)/ref.log; exit 1; }

$(EQCHECK_DIR)/net/tdisp_engine.v: $(SYNTH_DIR)/tdisp_engine.v
	@mkdir -p $(@D)
	perl -0pe 's/(module\s+tdisp_engine\s*\([^;]*?),\s*scan_out\b/$$1/; s/^(\s*)output(\s+\[15:0\]\s+scan_out\s*;)/$$1wire$$2/m' $< > $@
	@grep -q "wire \[15:0\] scan_out;" $@ || { echo "scan_out was not taken off $@"; exit 1; }

$(EQCHECK_DIR)/job.yaml: tools/eqcheck.yaml $(SYNTH_DIR)/tdisp_engine.v
	@mkdir -p $(@D)
	sed -e "s|@LIBERTY@|$$(sed "s/.*/'&'/" $(SYNTH_DIR)/libraries.txt | paste -sd, - | sed 's/,/, /g')|" \
	    -e "s|@GOLDEN_X@|$(EQCHECK_GOLDEN_X)|" -e "s|@BUDGET_S@|$(EQCHECK_BUDGET_S)|" $< > $@

eqcheck: $(EQCHECK_DIR)/job.yaml $(EQCHECK_DIR)/ref/tdisp_engine.v $(EQCHECK_DIR)/net/tdisp_engine.v
	cd $$(realpath $(BUILD)) && start=$$(date +%s) && status=0 && \
	    { eqcheck --config eqcheck/job.yaml > eqcheck/run.log 2>&1 || status=$$?; } && \
	    tail -5 eqcheck/run.log && echo "eqcheck exit $$status after $$(( $$(date +%s) - start )) s" && exit $$status

# The final netlist of the layout against the same reference: stitched
# chains, hold buffers and spare cells in. It runs on four threads beside
# the flow, and FINAL_RESULTS comes from tools/flow.mk.
EQCHECK_THREADS ?= 4

.PHONY: eqcheck-final

eqcheck-final: $(EQCHECK_DIR)/ref/tdisp_engine.v $(EQCHECK_DIR)/job.yaml
	@mkdir -p $(EQCHECK_DIR)/final
	perl -0pe 's/(module\s+tdisp_engine\s*\([^;]*?),\s*scan_out\b/$$1/; s/^(\s*)output(\s+\[15:0\]\s+scan_out\s*;)/$$1wire$$2/m' \
	    $(FINAL_RESULTS)/6_final.v > $(EQCHECK_DIR)/final/tdisp_engine.v
	@grep -q "wire \[15:0\] scan_out;" $(EQCHECK_DIR)/final/tdisp_engine.v || { echo "scan_out was not taken off the final netlist"; exit 1; }
	sed -e "s|eqcheck/net/|eqcheck/final/|" -e "s|eqcheck/report.json|eqcheck/final/report.json|" \
	    -e "s|^threads:.*|threads: $(EQCHECK_THREADS)|" $(EQCHECK_DIR)/job.yaml > $(EQCHECK_DIR)/final/job.yaml
	cd $$(realpath $(BUILD)) && start=$$(date +%s) && status=0 && \
	    { eqcheck --config eqcheck/final/job.yaml > eqcheck/final/run.log 2>&1 || status=$$?; } && \
	    tail -5 eqcheck/final/run.log && echo "eqcheck exit $$status after $$(( $$(date +%s) - start )) s" && exit $$status

# eqcheck must refuse the final netlist with one of synthesis's inverters
# turned into a buffer.
.PHONY: eqcheck-final-fails

eqcheck-final-fails: eqcheck-final
	@mkdir -p $(EQCHECK_DIR)/final_bad
	perl -pe 'if (!$$done && s/^(\s*)INVx1_ASAP7_75t_R(\s+_\d+_\s)/$$1BUFx2_ASAP7_75t_R$$2/) { $$done = 1 }' \
	    $(EQCHECK_DIR)/final/tdisp_engine.v > $(EQCHECK_DIR)/final_bad/tdisp_engine.v
	@! cmp -s $(EQCHECK_DIR)/final/tdisp_engine.v $(EQCHECK_DIR)/final_bad/tdisp_engine.v || { echo "no inverter was changed"; exit 1; }
	sed -e "s|eqcheck/final/|eqcheck/final_bad/|g" $(EQCHECK_DIR)/final/job.yaml > $(EQCHECK_DIR)/final_bad/job.yaml
	cd $$(realpath $(BUILD)) && status=0 && \
	    { eqcheck --config eqcheck/final_bad/job.yaml > eqcheck/final_bad/run.log 2>&1 || status=$$?; } && \
	    tail -5 eqcheck/final_bad/run.log && echo "eqcheck exit $$status on the changed netlist" && test $$status -ne 0

# Tool-neutral name for the top Makefile
.PHONY: equivalence equivalence-final equivalence-final-fails
equivalence: eqcheck
equivalence-final: eqcheck-final
equivalence-final-fails: eqcheck-final-fails

# The metal variant's netlist against the RTL with the ECO's change. rtl/ is
# copied and the ECO's diff (paths from the project's root) applied to the
# copy; an ECO that keeps the function has an empty diff. METAL_RESULTS
# comes from tools/flow.mk.
ECO_DIR ?= eco
ECO_RTL_PATCH ?= $(ECO_DIR)/rtl.patch
METAL_EQUIVALENCE ?= metal
METAL_NETLIST ?= $(METAL_RESULTS)/6_final.v
# Hints from the synthesis of the patched RTL (make eco-synth), relative to
# the real build folder
METAL_HINTS ?= eco/synth/stages

.PHONY: eqcheck-metal eqcheck-metal-fails

eqcheck-metal: $(EQCHECK_DIR)/job.yaml
	test -f "$(ECO_RTL_PATCH)"
	rm -rf $(EQCHECK_DIR)/$(METAL_EQUIVALENCE)
	mkdir -p $(EQCHECK_DIR)/$(METAL_EQUIVALENCE)/source $(EQCHECK_DIR)/$(METAL_EQUIVALENCE)/ref $(EQCHECK_DIR)/$(METAL_EQUIVALENCE)/net
	cp -r rtl $(EQCHECK_DIR)/$(METAL_EQUIVALENCE)/source/
	if [ -s "$(ECO_RTL_PATCH)" ]; then \
	  patch -p1 --forward --no-backup-if-mismatch -d $(EQCHECK_DIR)/$(METAL_EQUIVALENCE)/source < $(ECO_RTL_PATCH) || exit 1; \
	fi
	gatesyn ref --top tdisp_engine --ignore-assertions $$(sed 's/^/--lib /' $(SYNTH_DIR)/libraries.txt) \
	    --remove-port scan_out --findings $(EQCHECK_DIR)/$(METAL_EQUIVALENCE)/ref/findings.txt -o $(EQCHECK_DIR)/$(METAL_EQUIVALENCE)/ref/tdisp_engine.v \
	    $(addprefix $(EQCHECK_DIR)/$(METAL_EQUIVALENCE)/source/,$(RTL_FILES)) \
	    > $(EQCHECK_DIR)/$(METAL_EQUIVALENCE)/ref/ref.log 2>&1 || { tail -20 $(EQCHECK_DIR)/$(METAL_EQUIVALENCE)/ref/ref.log; exit 1; }
	perl -0pe 's/(module\s+tdisp_engine\s*\([^;]*?),\s*scan_out\b/$$1/; s/^(\s*)output(\s+\[15:0\]\s+scan_out\s*;)/$$1wire$$2/m' \
	    $(METAL_NETLIST) > $(EQCHECK_DIR)/$(METAL_EQUIVALENCE)/net/tdisp_engine.v
	@grep -q "wire \[15:0\] scan_out;" $(EQCHECK_DIR)/$(METAL_EQUIVALENCE)/net/tdisp_engine.v || { echo "scan_out was not taken off the metal netlist"; exit 1; }
	sed -e "s|eqcheck/ref/|eqcheck/$(METAL_EQUIVALENCE)/ref/|g" -e "s|eqcheck/net/|eqcheck/$(METAL_EQUIVALENCE)/net/|" \
	    -e "s|eqcheck/report.json|eqcheck/$(METAL_EQUIVALENCE)/report.json|" -e "s|'synth/stages'|'$(METAL_HINTS)'|" \
	    -e "s|^threads:.*|threads: $(EQCHECK_THREADS)|" $(EQCHECK_DIR)/job.yaml > $(EQCHECK_DIR)/$(METAL_EQUIVALENCE)/job.yaml
	grep -q "hints: \['$(METAL_HINTS)'\]" $(EQCHECK_DIR)/$(METAL_EQUIVALENCE)/job.yaml
	test -d $(BUILD)/$(METAL_HINTS)
	cd $$(realpath $(BUILD)) && start=$$(date +%s) && status=0 && \
	    { eqcheck --config eqcheck/$(METAL_EQUIVALENCE)/job.yaml > eqcheck/$(METAL_EQUIVALENCE)/run.log 2>&1 || status=$$?; } && \
	    echo $$status > eqcheck/$(METAL_EQUIVALENCE)/exit_status && \
	    tail -5 eqcheck/$(METAL_EQUIVALENCE)/run.log && echo "eqcheck exit $$status after $$(( $$(date +%s) - start )) s" && exit $$status

# eqcheck must refuse the released netlist against the RTL with a change
# that no layout patch made (exit 1, a proven difference), which shows that
# the diff reaches the reference.
ECO_RTL_WRONG ?= tests/cases/eco_metal_rtl_wrong.patch

eqcheck-metal-fails:
	! $(MAKE) --no-print-directory eqcheck-metal ECO_RTL_PATCH=$(ECO_RTL_WRONG) METAL_EQUIVALENCE=metal_wrong \
	    METAL_NETLIST=$(FINAL_RESULTS)/6_final.v METAL_HINTS=synth/stages
	test "$$(cat $(EQCHECK_DIR)/metal_wrong/exit_status)" = 1

.PHONY: equivalence-metal equivalence-metal-fails
equivalence-metal: eqcheck-metal
equivalence-metal-fails: eqcheck-metal-fails
