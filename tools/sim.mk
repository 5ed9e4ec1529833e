# Four-state simulation with Poppy

CHECKS_DIR ?= $(abspath $(BUILD))/checks
MACRO_MODELS ?= $(shell sed -e 's:\(#\|//\).*::' rtl/models.f)

FOUR_STATE_SIM = poppy sim --threads 4 --build-threads 4 --timescale 1ns/1ps
XPROP = scripts/xprop_sim --simulator '$(FOUR_STATE_SIM)' $(addprefix --model ,$(MACRO_MODELS))

.PHONY: xprop xprop-eco xprop-fails xprop-netlist

# RTL from an unknown start, through each reset
xprop:
	$(XPROP) --rtl rtl/files.f --model tests/models/ICGx1_ASAP7_75t_R.v --out $(CHECKS_DIR)/xprop

# The RTL with release 1.3's patch, from an unknown start, through each reset
xprop-eco:
	$(XPROP) --rtl rtl/files.f --model tests/models/ICGx1_ASAP7_75t_R.v \
	    --patch $(ECO_DIR)/rtl.patch --out $(CHECKS_DIR)/xprop_eco

# The RTL with one control register left without reset must fail.
xprop-fails:
	$(XPROP) --rtl rtl/files.f --model tests/models/ICGx1_ASAP7_75t_R.v \
	    --patch tests/cases/xprop_write_req_without_reset.patch --out $(CHECKS_DIR)/xprop_fails; \
	    test $$? -eq 1

# The netlist of SCAN_DEF, with the cell models that the scan run writes
xprop-netlist:
	$(MAKE) --no-print-directory $(SCAN_DEF)
	$(SCAN_SIM) --def $(SCAN_DEF) --no-run --out $(CHECKS_DIR)/xprop_netlist/design
	scripts/xprop_sim --simulator '$(FOUR_STATE_SIM)' --netlist $(CHECKS_DIR)/xprop_netlist/design/tdisp_engine.v \
	    --model-list $(CHECKS_DIR)/xprop_netlist/design/models.f --out $(CHECKS_DIR)/xprop_netlist
