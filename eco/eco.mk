# Release 1.1 ECO: patched copy of the sources

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl tb model doc sim tests

.PHONY: eco-src FORCE

# Copy the released sources and apply every patch of eco/. The copy is made
# again only when the content of a patch or of a copied file changes, since a
# fresh checkout gives every file a new date. The digest is written under a
# name of its own shell first, because several rules may ask for it at once.
$(ECO_DIR)/inputs.sha: FORCE
	@mkdir -p $(ECO_DIR)
	@new=$@.$$$$; find $(ECO_COPIED) $(ECO_PATCHES) eco/eco.mk -type f -not -name '*.pyc' | sort | xargs sha256sum > $$new; \
	  cmp -s $$new $@ && rm $$new || mv $$new $@

# Build the copy beside the old one, and bring over only the files whose
# content changed, so that rules that go by date (the speed grade's synthesis
# reads the patched RTL) see no change after an edit of the documents alone
ECO_STAGE := $(ECO_DIR)/stage
$(ECO_DIR)/applied: $(ECO_DIR)/inputs.sha
	@echo "eco-src: copy of the sources with $(words $(ECO_PATCHES)) patches"
	@rm -rf $(ECO_STAGE) && mkdir -p $(ECO_STAGE) $(ECO_SRC)
	@cp -r $(ECO_COPIED) $(ECO_STAGE)/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco-src: apply $$patch"; \
	  patch -p1 -s -d $(ECO_STAGE) < $$patch || exit 1; \
	done
	@echo "eco-src: regenerate the cases from the patched model"
	@python3 -B $(ECO_STAGE)/model/gen_cases.py --out $(ECO_STAGE)/tests/cases > $(ECO_DIR)/cases.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/cases.log; exit 1; }
	@grep -h "replay on a fresh model" $(ECO_DIR)/cases.log | sort | uniq -c
	@rsync -rc --delete --out-format="eco-src: new %n" $(ECO_STAGE)/ $(ECO_SRC)/ | grep -v "/$$" || true
	@rm -rf $(ECO_STAGE)
	@touch $@

eco-src: $(ECO_DIR)/applied

FORCE:

# Testbench of the patched copy, built as make bench builds it and played from
# the repository root, where sign-off plays it too
ECO_TB_DIR := $(ECO_DIR)/tb
ECO_TB_MODELS = $(addprefix $(ECO_SRC)/,$(TB_MODELS))
ECO_TB_FILES = $(shell python3 -c 'import json; d = json.load(open("eco/design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')

.PHONY: eco-bench

$(ECO_TB_DIR)/obj/$(TB_TOP): $(ECO_DIR)/applied eco/design.json
	@mkdir -p $(ECO_TB_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 4 --build-jobs 4 \
	  --top-module $(TB_TOP) -Mdir $(ECO_TB_DIR)/obj -o $(TB_TOP) \
	  $(ECO_TB_MODELS) $(ECO_TB_FILES) > $(ECO_TB_DIR)/build.log 2>&1 \
	  || { tail -20 $(ECO_TB_DIR)/build.log; exit 1; }

# Play every run of eco/design.json, one log each
eco-bench: $(ECO_TB_DIR)/obj/$(TB_TOP)
	@python3 -c 'import json; print("\n".join(json.load(open("eco/design.json"))["bench"]["plusargs"]))' \
	  > $(ECO_TB_DIR)/plusargs.txt
	@failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  $(ECO_TB_DIR)/obj/$(TB_TOP) $$args +period_ns=$(TB_PERIOD_NS) > $(ECO_TB_DIR)/$$name.log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(ECO_TB_DIR)/$$name.log | tail -1); \
	  counts=$$(grep -E '^itic_tb: run .* comparisons' $(ECO_TB_DIR)/$$name.log | tail -1 | cut -d, -f2-); \
	  echo "eco-bench: $$name: $${verdict:-no verdict} ($${counts# })"; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	done < $(ECO_TB_DIR)/plusargs.txt; \
	echo "eco-bench: $$failed run(s) failed, logs in $(ECO_TB_DIR)"; \
	[ $$failed -eq 0 ]

# The phase runs of make phase-runs on the patched copy
.PHONY: eco-phase-runs
eco-phase-runs: $(ECO_TB_DIR)/obj/$(TB_TOP)
	python3 -B scripts/phase_runs.py --bench $< --design eco/design.json --periods $(PHASE_PERIODS) \
	  --phases $(PHASE_STARTS) --logs $(ECO_TB_DIR)/phases --jobs $(PHASE_JOBS)

# Own checks of the ECO layout and its hand-off
ECO1_DEF := build/eco/pnr/final.def
ECO1_HANDOFF := build/handoff-eco1
OWN_CHECKS_ECO1 := eco1-check eco1-scan-shift eco1-views eco1-except eco1-slvt

.PHONY: eco1-scan-shift eco1-views eco1-except eco1-slvt own-checks-eco1

# Shift through every chain of the ECO netlist, the new flops included
eco1-scan-shift: $(ECO1_DEF)
	$(MAKE) --no-print-directory scan-shift SCAN_DIR=build/eco/pnr/scan-shift SCAN_LAYOUT=$(ECO1_DEF)

# Check the views of 1.1 against the layout and pins of 1.0, whose LEF and
# pin order must not change
eco1-views:
	$(MAKE) --no-print-directory check-views VIEWS_DIR=$(ECO1_HANDOFF)
	cmp $(VIEWS_DIR)/itic.lef $(ECO1_HANDOFF)/itic.lef
	@echo "eco1-views: PASS, the LEF of 1.1 equals the LEF of 1.0"

eco1-except:
	python3 scripts/eco_except.py --config signoff/itic_eco1.toml --log build/pnr/logs/asap7/itic/eco1/eco1_patch.log

eco1-slvt: $(ECO1_DEF)
	python3 scripts/slvt_share.py $(ECO1_DEF)

own-checks-eco1:
	@failed=""; \
	for check in $(OWN_CHECKS_ECO1); do \
	  echo "own-checks-eco1: $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks-eco1: failed:$$failed"; exit 1; fi; \
	echo "own-checks-eco1: all passed"
