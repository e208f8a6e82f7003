# Functional ECO on the routed 1.0 layout

ifndef ECO_MK
ECO_MK := 1

ECO_BUILD := build/eco
ECO_SYN_DIR := $(ECO_BUILD)/syn
ECO_PNR_DIR := $(ECO_BUILD)/pnr
ECO_VARIANT := eco1
ECO_RESULTS := $(PNR_DIR)/results/asap7/itic/$(ECO_VARIANT)
ECO_LOGS := $(PNR_DIR)/logs/asap7/itic/$(ECO_VARIANT)
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')

.PHONY: eco1 eco1-synth eco1-patch eco1-check handoff-eco1 FORCE
FORCE:

# Record a digest of some files, and rewrite it only when their content
# changes, so that a copy with new dates alone starts nothing
define eco_digest
	@mkdir -p $(dir $@)
	@sha256sum $(1) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

# Synthesis of the patched sources, with the script and settings of 1.0
$(ECO_SYN_DIR)/inputs.sha: $(ECO_BUILD)/applied FORCE
	$(call eco_digest,eco/design.json $(ECO_RTL_FILES) constraints/func.sdc $(FUNC_COMMON_SDC) tools/synth.tcl tools/synth.mk)

$(ECO_SYN_DIR)/itic.synth.v: $(ECO_SYN_DIR)/inputs.sha
	@rm -rf $(ECO_SYN_DIR)/stages
	@echo "eco1-synth: gatesyn, log in $(ECO_SYN_DIR)/synth.log"
	@$(call synth_env,$(ECO_SYN_DIR),$(NTAPS)) SYNTH_RTL="$(ECO_RTL_FILES)" \
		gatesyn tools/synth.tcl 2> $(ECO_SYN_DIR)/synth.log \
		|| { tail -20 $(ECO_SYN_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(ECO_SYN_DIR)/synth.log
	@cat $(ECO_SYN_DIR)/counts.txt

eco1-synth: $(ECO_SYN_DIR)/itic.synth.v

# Prove that every register of 1.0 outside the changed logic keeps its next
# state, although synthesis has built much of it anew. Each round holds the
# data pins found to differ in both netlists, until the rest is equivalent.
ECO_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef)
ECO_EQUIV_DIR := $(ECO_SYN_DIR)/equiv
ECO_EQUIV_ROUNDS := 4
ECO_PADDED = python3 -B scripts/eco_pad.py --old $(SYNTH_DIR)/itic.synth.v --new $(ECO_SYN_DIR)/itic.synth.v \
  --lef $(ECO_LEFS) --pad $(ECO_EQUIV_DIR)/in/old.v $(ECO_EQUIV_DIR)/in/new.v --hold $(ECO_EQUIV_DIR)/held.txt

$(ECO_SYN_DIR)/differences.txt: $(ECO_SYN_DIR)/itic.synth.v $(SYNTH_DIR)/itic.synth.v scripts/eco_pad.py
	@rm -rf $(ECO_EQUIV_DIR) && mkdir -p $(ECO_EQUIV_DIR)/in
	@: > $(ECO_EQUIV_DIR)/held.txt
	@printf '%s\n' "input_paths: ['in/old.v', 'in/new.v']" "verilog_design1_top: 'itic'" \
	  "verilog_design2_top: 'itic'" \
	  "liberty_files: [$(shell echo $(SYNTH_LIBS) | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]" \
	  "registers: paired" "clock: ['clk_rd', 'HCLK']" "constants: {scan_en: 0}" \
	  "max_reported_differences: 100000" "threads: $(SYNTH_THREADS)" "budget_wall_s: 1800" \
	  "report_json: 'report.json'" "log_file: 'eqcheck.log'" > $(ECO_EQUIV_DIR)/job.yaml
	@for round in $$(seq $(ECO_EQUIV_ROUNDS)); do \
	  $(ECO_PADDED) > $(ECO_EQUIV_DIR)/pad.log || { cat $(ECO_EQUIV_DIR)/pad.log; exit 1; }; \
	  echo "eco1-proof: round $$round, $$(wc -l < $(ECO_EQUIV_DIR)/held.txt) pins held, eqcheck"; \
	  (cd $$(realpath $(ECO_EQUIV_DIR)) && eqcheck --config job.yaml > eqcheck.out 2>&1); status=$$?; \
	  grep -h -m1 -o "Verdict: [A-Z-]*" $(ECO_EQUIV_DIR)/eqcheck.out; \
	  if [ $$status -eq 0 ]; then cp $(ECO_EQUIV_DIR)/held.txt $@; exit 0; fi; \
	  if [ $$status -ne 1 ]; then tail -20 $(ECO_EQUIV_DIR)/eqcheck.out; exit 1; fi; \
	  python3 -c 'import json, sys; \
	    failing = json.load(open(sys.argv[1]))["diagnosis"]["failing"]; \
	    points = sorted({item["candidate"] for item in failing}); \
	    wrong = [point for point in points if not point.endswith(":data")]; \
	    sys.exit(f"eco1-proof: cannot hold {wrong}") if wrong or not points else None; \
	    print("\n".join(point[:-5] + "/D" for point in points))' \
	    $(ECO_EQUIV_DIR)/report.json >> $(ECO_EQUIV_DIR)/held.txt || exit 1; \
	done; \
	echo "eco1-proof: still not equivalent after $(ECO_EQUIV_ROUNDS) rounds"; exit 1

# Patch of the routed database: the cones of the changed registers from the
# new netlist, each stopping at a net that the layout's own netlist already has
$(ECO_PNR_DIR)/patch.tcl: $(ECO_SYN_DIR)/itic.synth.v $(ECO_SYN_DIR)/differences.txt \
  $(PNR_RESULTS)/6_final.v scripts/eco_cones.py
	@mkdir -p $(ECO_PNR_DIR)
	python3 -B scripts/eco_cones.py --old $(PNR_RESULTS)/6_final.v --new $(ECO_SYN_DIR)/itic.synth.v \
	  --changed $(ECO_SYN_DIR)/differences.txt $(addprefix --lib ,$(SYNTH_LIBS)) \
	  --tcl $@.new --report $(ECO_PNR_DIR)/patch.txt
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

eco1-patch: $(ECO_PNR_DIR)/patch.tcl

# The routed 1.0 block, built by the layout rules if it is missing
$(PNR_RESULTS)/6_final.odb $(PNR_RESULTS)/6_final.v:
	$(MAKE) --no-print-directory finish

# Stages of the ECO on the router, each a database of the eco1 variant
ECO_FLOW = ECO_FROM=$(PNR_RESULTS) ECO_PATCH=$(CURDIR)/$(ECO_PNR_DIR)/patch.tcl \
  $(PNR_FLOW) FLOW_VARIANT=$(ECO_VARIANT)
define eco_stage
	@rm -f $@
	$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco1_$(1).tcl RUN_LOG_NAME_STEM=eco1_$(1) > /dev/null \
	  || { tail -30 $(ECO_LOGS)/eco1_$(1).log; exit 1; }
	@grep -h "^eco: " $(ECO_LOGS)/eco1_$(1).log
	@test -s $@
endef

ECO_COMMON := flow/eco1_common.tcl

$(ECO_RESULTS)/eco1_1_clean.odb: $(PNR_RESULTS)/6_final.odb flow/eco1_clean.tcl $(ECO_COMMON)
	$(call eco_stage,clean)

$(ECO_RESULTS)/eco1_2_patch.odb: $(ECO_RESULTS)/eco1_1_clean.odb $(ECO_PNR_DIR)/patch.tcl flow/eco1_patch.tcl
	$(call eco_stage,patch)

$(ECO_RESULTS)/eco1_3_scan.odb: $(ECO_RESULTS)/eco1_2_patch.odb flow/eco1_scan.tcl
	$(call eco_stage,scan)

$(ECO_RESULTS)/eco1_4_clock.odb: $(ECO_RESULTS)/eco1_3_scan.odb flow/eco1_clock.tcl
	$(call eco_stage,clock)

$(ECO_RESULTS)/eco1_5_place.odb: $(ECO_RESULTS)/eco1_4_clock.odb flow/eco1_place.tcl
	$(call eco_stage,place)

$(ECO_RESULTS)/eco1_6_repair.odb: $(ECO_RESULTS)/eco1_5_place.odb flow/eco1_repair.tcl
	$(call eco_stage,repair)

$(ECO_RESULTS)/eco1_7_route.odb: $(ECO_RESULTS)/eco1_6_repair.odb flow/eco1_route.tcl
	$(call eco_stage,route)

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/eco1_7_route.odb flow/eco1_fill.tcl
	$(call eco_stage,fill)

# Finish through the flow's own targets
$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_FLOW) do-6_final.sdc do-6_report do-gds > $(ECO_LOGS)/eco1_finish.log \
	  || { tail -30 $(ECO_LOGS)/eco1_finish.log; exit 1; }
	@grep -h -A3 "^timing: corner\|^worst slack" $(ECO_LOGS)/6_report.log | head -8

# Export the ECO's final design beside, not over, the 1.0 one
$(ECO_PNR_DIR)/final.def $(ECO_PNR_DIR)/final.gds &: $(ECO_RESULTS)/6_final.odb
	@echo "eco1: final.def and final.gds from $(ECO_RESULTS)"
	ODB=$(ECO_RESULTS)/6_final.odb DEF=$(ECO_PNR_DIR)/final.def \
	  laypnr -threads $(PNR_THREADS) -exit flow/export_def.tcl > $(ECO_PNR_DIR)/export.log
	klayout -zz -rd input=$(ECO_RESULTS)/6_final.gds -rd output=$(ECO_PNR_DIR)/final.gds -r flow/gds_pins.py
	echo $(ECO_RESULTS) > $(ECO_PNR_DIR)/final.source

# Count what changed against 1.0, and fail on a moved cell of 1.0
$(ECO_PNR_DIR)/figures.log: $(ECO_RESULTS)/6_final.odb flow/eco1_figures.tcl
	$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco1_figures.tcl RUN_LOG_NAME_STEM=eco1_figures > /dev/null \
	  || { grep -h "^eco: " $(ECO_LOGS)/eco1_figures.log; exit 1; }
	grep -h "^eco: " $(ECO_LOGS)/eco1_figures.log > $@
	grep -v "^eco: resized" $@

eco1: $(ECO_PNR_DIR)/final.def $(ECO_PNR_DIR)/final.gds $(ECO_PNR_DIR)/figures.log

eco1-check: eco1-scan eco1-equiv

# Trace every chain of the ECO layout and check its floorplan and scan as the
# placed design of 1.0 is checked
ECO_SCAN_DIR := $(ECO_PNR_DIR)/scan
ECO_SCAN_MODELS = $(SCAN_CELLS) $(subst $(SCAN_DIR)/,$(ECO_SCAN_DIR)/,$(SCAN_COPIES)) $(SCAN_MACROS)
$(ECO_SCAN_DIR)/routed.v: $(ECO_PNR_DIR)/final.def scripts/scan/write_netlist.tcl
	@mkdir -p $(ECO_SCAN_DIR)
	PLATFORM_DIR=$(SCAN_PLATFORM) LAYOUT=$< NETLIST=$@ \
	  openroad -threads $(SCAN_THREADS) -exit scripts/scan/write_netlist.tcl > $(ECO_SCAN_DIR)/netlist.log 2>&1 \
	  || { tail -20 $(ECO_SCAN_DIR)/netlist.log; exit 1; }

.PHONY: eco1-scan eco1-equiv
eco1-scan: $(ECO_SCAN_DIR)/routed.v build/pnr/floorplan.def
	@$(MAKE) --no-print-directory SCAN_DIR=$(ECO_SCAN_DIR) $(subst $(SCAN_DIR)/,$(ECO_SCAN_DIR)/,$(SCAN_COPIES))
	$(SCAN_CHECK) $(ECO_SCAN_DIR)/routed.v $(ECO_SCAN_DIR)/good $(ECO_SCAN_MODELS)
	python3 scripts/check_layout.py --def $(ECO_PNR_DIR)/final.def --floorplan build/pnr/floorplan.def

# Routed ECO netlist against the new synthesized netlist, register by
# register, then against the patched RTL. The scan outputs are taken off as
# for the placed netlist of 1.0.
ECO_EQUIV_ROUTED := $(ECO_PNR_DIR)/equiv
ECO_LIBERTY = $(shell echo $(SYNTH_LIBS) | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")
eco1-equiv: $(ECO_RESULTS)/6_final.odb
	@rm -rf $(ECO_EQUIV_ROUTED) && mkdir -p $(ECO_EQUIV_ROUTED)/paired/in $(ECO_EQUIV_ROUTED)/rtl/in
	@python3 scripts/strip_ports.py $(ECO_RESULTS)/6_final.v $(ECO_EQUIV_ROUTED)/rtl/in/itic.synth.v --port scan_out
	@python3 scripts/strip_ports.py $(ECO_SYN_DIR)/itic.synth.v $(ECO_EQUIV_ROUTED)/paired/in/synth.v --port scan_out
	@cp $(ECO_EQUIV_ROUTED)/rtl/in/itic.synth.v $(ECO_EQUIV_ROUTED)/paired/in/routed.v
	@printf '%s\n' "input_paths: ['in/synth.v', 'in/routed.v']" "verilog_design1_top: 'itic'" \
	  "verilog_design2_top: 'itic'" "liberty_files: [$(ECO_LIBERTY)]" "registers: paired" \
	  "clock: ['clk_rd', 'HCLK']" "control_rule: off" "constants: {scan_en: 0}" "threads: $(SYNTH_THREADS)" \
	  "budget_wall_s: 1800" "report_json: 'report.json'" "log_file: 'eqcheck.log'" > $(ECO_EQUIV_ROUTED)/paired/job.yaml
	@echo "eco1-equiv: routed netlist against the new synthesis, eqcheck"
	@cd $$(realpath $(ECO_EQUIV_ROUTED)/paired) && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -h -m1 -o "Verdict: [A-Z-]*" eqcheck.out; exit $$status
	@echo "eco1-equiv: reference from the patched RTL"
	@gatesyn ref --top itic $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out -o $(ECO_EQUIV_ROUTED)/rtl/in/ref.v \
		--findings $(ECO_EQUIV_ROUTED)/rtl/ref.findings $(ECO_RTL_FILES) 2> $(ECO_EQUIV_ROUTED)/rtl/ref.log \
		|| { tail -20 $(ECO_EQUIV_ROUTED)/rtl/ref.log; exit 1; }
	@cp -r $(ECO_SYN_DIR)/stages $(ECO_EQUIV_ROUTED)/rtl/in/stages
	@sed "s|@LIBERTY@|$(ECO_LIBERTY)|" tools/eqcheck/itic.yaml > $(ECO_EQUIV_ROUTED)/rtl/job.yaml
	@echo "eco1-equiv: routed netlist against the patched RTL, eqcheck"
	@cd $$(realpath $(ECO_EQUIV_ROUTED)/rtl) && /usr/bin/time -f "eco1-equiv: %e s wall" eqcheck --config job.yaml \
		> eqcheck.out 2>&1; status=$$?; grep -h -m1 -o "Verdict: [A-Z-]*" eqcheck.out; tail -1 eqcheck.out; exit $$status

# Hand-off views of the ECO layout, by the hand-off rules of the layout flow
ECO_HANDOFF_DIR := build/handoff-$(ECO_VARIANT)
handoff-eco1: eco1
	$(MAKE) --no-print-directory handoff HANDOFF_DIR=$(ECO_HANDOFF_DIR) PNR_FINAL=$(ECO_RESULTS) \
	  HANDOFF_DEF=$(ECO_PNR_DIR)/final.def HANDOFF_GDS=$(ECO_PNR_DIR)/final.gds \
	  HANDOFF_FLOW_ARGS=FLOW_VARIANT=$(ECO_VARIANT)

endif
