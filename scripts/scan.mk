# Scan shift simulation

SCAN_DIR := build/scan
SCAN_PLATFORM := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
SCAN_LIBS = $(foreach lib,$(wildcard $(SCAN_PLATFORM)/lib/NLDM/asap7sc7p5t_*_TT_nldm_2*.lib*), \
  $(if $(findstring _SRAM_,$(lib)),,$(lib)))
SCAN_MACROS := sim/fakeram_256x64.v
SCAN_THREADS := 4

.PHONY: scan-shift scan-shift-bad

# Write the routed netlist from the final DEF
$(SCAN_DIR)/routed.v: build/pnr/final.def scripts/scan/write_netlist.tcl
	@mkdir -p $(SCAN_DIR)
	@echo "scan: netlist from $<"
	PLATFORM_DIR=$(SCAN_PLATFORM) LAYOUT=$< NETLIST=$@ \
	  openroad -threads $(SCAN_THREADS) -exit scripts/scan/write_netlist.tcl > $(SCAN_DIR)/netlist.log 2>&1 \
	  || { tail -20 $(SCAN_DIR)/netlist.log; exit 1; }

# Build cell models from the kit's Liberty at run time
$(SCAN_DIR)/cells.v:
	@mkdir -p $(SCAN_DIR)
	@echo "scan: cell models from $(words $(SCAN_LIBS)) Liberty files"
	yosys -q -l $(SCAN_DIR)/cells.log \
	  -p '$(foreach lib,$(SCAN_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@'

SCAN_CHECK = scripts/scan/scan_check.sh

scan-shift: $(SCAN_DIR)/routed.v $(SCAN_DIR)/cells.v
	SCAN_THREADS=$(SCAN_THREADS) $(SCAN_CHECK) $(SCAN_DIR)/routed.v $(SCAN_DIR)/good \
	  $(SCAN_DIR)/cells.v $(SCAN_MACROS)

# Break chain 3 twice in copies of the netlist, and pass only if each check
# fails. An open SI must stop the trace, and a flop with SE held low must
# spoil the shift, which the trace does not look at.
scan-shift-bad: $(SCAN_DIR)/routed.v $(SCAN_DIR)/cells.v
	@mkdir -p $(SCAN_DIR)/open_si $(SCAN_DIR)/stuck_se
	python3 scripts/scan/scan_chains.py trace --netlist $(SCAN_DIR)/routed.v \
	  --cells $(SCAN_DIR)/cells.v $(SCAN_MACROS) --models $(SCAN_DIR)/open_si/models.v \
	  --report $(SCAN_DIR)/open_si/intact.json --parameters $(SCAN_DIR)/open_si/intact.svh > /dev/null
	python3 scripts/scan/scan_chains.py break --netlist $(SCAN_DIR)/routed.v \
	  --report $(SCAN_DIR)/open_si/intact.json --chain 3 --pin SI --value "1'b0" \
	  --output $(SCAN_DIR)/open_si/routed.v
	python3 scripts/scan/scan_chains.py break --netlist $(SCAN_DIR)/routed.v \
	  --report $(SCAN_DIR)/open_si/intact.json --chain 3 --pin SE --value "1'b0" \
	  --output $(SCAN_DIR)/stuck_se/routed.v
	@if SCAN_THREADS=$(SCAN_THREADS) $(SCAN_CHECK) $(SCAN_DIR)/open_si/routed.v $(SCAN_DIR)/open_si \
	  $(SCAN_DIR)/cells.v $(SCAN_MACROS); then echo "scan: FAIL, the open SI of chain 3 was not found"; exit 1; fi
	@if SCAN_THREADS=$(SCAN_THREADS) $(SCAN_CHECK) $(SCAN_DIR)/stuck_se/routed.v $(SCAN_DIR)/stuck_se \
	  $(SCAN_DIR)/cells.v $(SCAN_MACROS); then echo "scan: FAIL, the stuck SE of chain 3 was not found"; exit 1; fi
	@echo "scan: PASS, both broken copies of chain 3 failed"
