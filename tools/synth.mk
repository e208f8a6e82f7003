# Synthesis and equivalence rules

SYNTH_DIR := build/syn
SYNTH_THREADS := 8
SYNTH_VT := RVT LVT SLVT
# The functional constraints that synthesis reads, and its effort; a speed
# grade names its own
SYNTH_SDC := constraints/func.sdc
SYNTH_EFFORT :=
NTAPS ?=
TRIAL_NTAPS := 8 12 14 16

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIBS := $(foreach vt,$(SYNTH_VT),\
	$(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_*.lib.gz) \
	$(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_*.lib.gz) \
	$(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_*.lib.gz) \
	$(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_*.lib.gz) \
	$(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
	$(KIT_LIB_DIR)/fakeram_256x64.lib

synth_env = SYNTH_OUT=$(1) SYNTH_NTAPS="$(2)" SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_SDC=$(SYNTH_SDC) \
	SYNTH_EFFORT="$(SYNTH_EFFORT)" \
	SYNTH_LIBS="$(strip $(SYNTH_LIBS))" SYNTH_RTL="$(RTL_FILES)"

.PHONY: synth synth-trials equiv

# Full design at the RTL's NTAPS
synth: $(SYNTH_DIR)/itic.synth.v $(SYNTH_DIR)/itic.synth.sdc

$(SYNTH_DIR)/itic.synth.v: $(RTL_FILES) design.json $(SYNTH_SDC) $(FUNC_COMMON_SDC) tools/synth.tcl tools/synth.mk
	@mkdir -p $(SYNTH_DIR)
	@rm -rf $(SYNTH_DIR)/stages
	@echo "synth: gatesyn, log in $(SYNTH_DIR)/synth.log"
	@$(call synth_env,$(SYNTH_DIR),$(NTAPS)) gatesyn tools/synth.tcl 2> $(SYNTH_DIR)/synth.log \
		|| { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/counts.txt

$(SYNTH_DIR)/itic.synth.sdc: $(SYNTH_SDC)
	@mkdir -p $(SYNTH_DIR)
	cp $< $@

# Trial builds that size NTAPS
synth-trials:
	@for taps in $(TRIAL_NTAPS); do \
		out=$(SYNTH_DIR)/trial_$$taps; mkdir -p $$out; rm -rf $$out/stages; \
		echo "synth-trials: NTAPS $$taps"; \
		$(call synth_env,$$out,$$taps) gatesyn tools/synth.tcl 2> $$out/synth.log \
			|| { tail -20 $$out/synth.log; exit 1; }; \
		grep -h "FLOW-040" $$out/synth.log; \
		grep -E "^(synth_cells|logic_cells|area_um2|cell_um2|slvt_pct) " $$out/counts.txt; \
	done

# Netlist against the RTL; the checker refuses links and inputs beside its job
EQUIV_DIR := $(SYNTH_DIR)/equiv
equiv: $(SYNTH_DIR)/itic.synth.v
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	@echo "equiv: reference from the RTL"
	@gatesyn ref --top itic $(addprefix --lib ,$(SYNTH_LIBS)) -o $(EQUIV_DIR)/in/ref.v \
		--findings $(EQUIV_DIR)/ref.findings $(RTL_FILES) 2> $(EQUIV_DIR)/ref.log \
		|| { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	@cp $(SYNTH_DIR)/itic.synth.v $(EQUIV_DIR)/in/
	@cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	@sed "s|@LIBERTY@|$(shell echo $(SYNTH_LIBS) | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")|" \
		tools/eqcheck/itic.yaml > $(EQUIV_DIR)/job.yaml
	@echo "equiv: eqcheck, log in $(EQUIV_DIR)/eqcheck.log"
	@cd $$(realpath $(EQUIV_DIR)) && /usr/bin/time -f "equiv: %e s wall" eqcheck --config job.yaml \
		> eqcheck.out 2>&1; status=$$?; tail -5 eqcheck.out; exit $$status

# Placed netlist against the RTL, with the scan outputs taken off both
# sides, since the RTL ties them low and the chains drive them
EQUIV_PLACED_DIR = $(LAYOUT_DIR)/equiv
PLACED_ODB = $(PNR_RESULTS)/3_place.odb

.PHONY: equiv-placed
equiv-placed: $(PLACED_ODB)
	@rm -rf $(EQUIV_PLACED_DIR) && mkdir -p $(EQUIV_PLACED_DIR)/in
	@echo "equiv-placed: placed netlist"
	@ODB=$(PLACED_ODB) NETLIST=$(EQUIV_PLACED_DIR)/placed.v \
		laypnr -threads $(SYNTH_THREADS) -exit flow/write_netlist.tcl > $(EQUIV_PLACED_DIR)/netlist.log 2>&1 \
		|| { tail -20 $(EQUIV_PLACED_DIR)/netlist.log; exit 1; }
	@python3 scripts/strip_ports.py $(EQUIV_PLACED_DIR)/placed.v $(EQUIV_PLACED_DIR)/in/itic.synth.v --port scan_out
	@echo "equiv-placed: reference from the RTL"
	@gatesyn ref --top itic $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out -o $(EQUIV_PLACED_DIR)/in/ref.v \
		--findings $(EQUIV_PLACED_DIR)/ref.findings $(RTL_FILES) 2> $(EQUIV_PLACED_DIR)/ref.log \
		|| { tail -20 $(EQUIV_PLACED_DIR)/ref.log; exit 1; }
	@cp -r $(SYNTH_DIR)/stages $(EQUIV_PLACED_DIR)/in/stages
	@sed "s|@LIBERTY@|$(shell echo $(SYNTH_LIBS) | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")|" \
		tools/eqcheck/itic.yaml > $(EQUIV_PLACED_DIR)/job.yaml
	@echo "equiv-placed: eqcheck, log in $(EQUIV_PLACED_DIR)/eqcheck.log"
	@cd $$(realpath $(EQUIV_PLACED_DIR)) && /usr/bin/time -f "equiv-placed: %e s wall" eqcheck --config job.yaml \
		> eqcheck.out 2>&1; status=$$?; tail -5 eqcheck.out; exit $$status
