# Planted faults for sign-off

FAULT_DIR := build/faults

.PHONY: fault-scan-stuck-se fault-layout-sram

# These targets damage the built netlist or placed DEF in place. Run them only
# in the copy that sign-off makes for a fault.

# Tie SE low on the middle flop of chain 5
fault-scan-stuck-se: $(SCAN_DIR)/routed.v $(SCAN_COPIES)
	@mkdir -p $(FAULT_DIR)
	python3 scripts/scan/scan_chains.py trace --netlist $(SCAN_DIR)/routed.v \
	  --cells $(SCAN_MODELS) --models $(FAULT_DIR)/models.v \
	  --report $(FAULT_DIR)/intact.json --parameters $(FAULT_DIR)/intact.svh > $(FAULT_DIR)/trace.log
	python3 scripts/scan/scan_chains.py break --netlist $(SCAN_DIR)/routed.v \
	  --report $(FAULT_DIR)/intact.json --chain 5 --pin SE --value "1'b0" \
	  --output $(SCAN_DIR)/routed.v

# Turn the first SRAM so that its pins face east
fault-layout-sram:
	awk '$$3 == "fakeram_256x64" && !turned {turned = sub(/ N ;$$/, " S ;")} {print}' \
	  $(LAYOUT_DIR)/placed.def > $(LAYOUT_DIR)/placed.def.bad
	mv $(LAYOUT_DIR)/placed.def.bad $(LAYOUT_DIR)/placed.def
