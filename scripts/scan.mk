# Scan shift simulation

SCAN_DIR := build/scan
SCAN_PLATFORM := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
SCAN_KIT := $(SCAN_PLATFORM)/verilog/stdcell
SCAN_MACROS := sim/fakeram_256x64.v
SCAN_THREADS := 4

.PHONY: scan-shift scan-shift-bad

# Write the routed netlist from the final DEF, of 1.0 unless told otherwise
SCAN_LAYOUT := $(LAYOUT_DIR)/final.def
$(SCAN_DIR)/routed.v: $(SCAN_LAYOUT) scripts/scan/write_netlist.tcl
	@mkdir -p $(SCAN_DIR)
	@echo "scan: netlist from $<"
	PLATFORM_DIR=$(SCAN_PLATFORM) LAYOUT=$< NETLIST=$@ \
	  openroad -threads $(SCAN_THREADS) -exit scripts/scan/write_netlist.tcl > $(SCAN_DIR)/netlist.log 2>&1 \
	  || { tail -20 $(SCAN_DIR)/netlist.log; exit 1; }

# Take the kit's cell models where they lie. Leave out dff.v, which redefines
# three flops of the sequential file without their tables.
SCAN_CELLS := $(wildcard $(SCAN_KIT)/asap7sc7p5t_*.v) $(SCAN_KIT)/empty.v

# Copy them at run time for the LVT and SLVT cells. The kit's Verilog has RVT
# cells only, and the other two libraries differ from them in name alone.
SCAN_VTS := L SL
SCAN_COPIES := $(foreach vt,$(SCAN_VTS),$(patsubst $(SCAN_KIT)/%.v,$(SCAN_DIR)/cells/%_$(vt).v,$(SCAN_CELLS)))

$(SCAN_COPIES) &: $(SCAN_CELLS)
	@mkdir -p $(SCAN_DIR)/cells
	@echo "scan: LVT and SLVT copies of $(words $(SCAN_CELLS)) cell model files"
	@for vt in $(SCAN_VTS); do \
	  for file in $(SCAN_CELLS); do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$file > $(SCAN_DIR)/cells/$$(basename $$file .v)_$$vt.v; \
	  done; \
	done

SCAN_MODELS = $(SCAN_CELLS) $(SCAN_COPIES) $(SCAN_MACROS)
SCAN_CHECK = SCAN_SIM="$(SCAN_SIM)" scripts/scan/scan_check.sh

scan-shift: $(SCAN_DIR)/routed.v $(SCAN_COPIES)
	$(SCAN_CHECK) $(SCAN_DIR)/routed.v $(SCAN_DIR)/good $(SCAN_MODELS)

# Break chain 3 twice in copies of the netlist, and pass only if each check
# fails. An open SI must stop the trace, and a flop with SE held low must
# spoil the shift, which the trace does not look at.
scan-shift-bad: $(SCAN_DIR)/routed.v $(SCAN_COPIES)
	@mkdir -p $(SCAN_DIR)/open_si $(SCAN_DIR)/stuck_se
	python3 scripts/scan/scan_chains.py trace --netlist $(SCAN_DIR)/routed.v \
	  --cells $(SCAN_MODELS) --models $(SCAN_DIR)/open_si/models.v \
	  --report $(SCAN_DIR)/open_si/intact.json --parameters $(SCAN_DIR)/open_si/intact.svh > /dev/null
	python3 scripts/scan/scan_chains.py break --netlist $(SCAN_DIR)/routed.v \
	  --report $(SCAN_DIR)/open_si/intact.json --chain 3 --pin SI --value "1'b0" \
	  --output $(SCAN_DIR)/open_si/routed.v
	python3 scripts/scan/scan_chains.py break --netlist $(SCAN_DIR)/routed.v \
	  --report $(SCAN_DIR)/open_si/intact.json --chain 3 --pin SE --value "1'b0" \
	  --output $(SCAN_DIR)/stuck_se/routed.v
	@if $(SCAN_CHECK) $(SCAN_DIR)/open_si/routed.v $(SCAN_DIR)/open_si $(SCAN_MODELS); then \
	  echo "scan: FAIL, the open SI of chain 3 was not found"; exit 1; fi
	@grep -qs '^trace: ERROR chain 3:' $(SCAN_DIR)/open_si/trace.log \
	  || { echo "scan: FAIL, the open SI copy failed, but not on chain 3"; exit 1; }
	@if $(SCAN_CHECK) $(SCAN_DIR)/stuck_se/routed.v $(SCAN_DIR)/stuck_se $(SCAN_MODELS); then \
	  echo "scan: FAIL, the stuck SE of chain 3 was not found"; exit 1; fi
	@grep -qs '^shift: chain 3 FAIL' $(SCAN_DIR)/stuck_se/shift.log \
	  || { echo "scan: FAIL, the stuck SE copy failed, but not on chain 3"; exit 1; }
	@echo "scan: PASS, both broken copies of chain 3 failed"
