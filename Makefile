# Banjul-ITIC build

SIGNOFF_CONFIG := signoff/itic.toml
SIGNOFF_ECO_CONFIG := signoff/itic_eco1.toml
SIGNOFF_OUT := build/signoff
CI_CHECKS := lock,design,bench,coverage,mutants

.PHONY: all help ci ci-bench ci-early ci-eco signoff own-checks
all: help

help:
	@echo "make ci           what CI runs: bench sign-off, flow to global placement, checks"
	@echo "make signoff      every level from a clean checkout to GDS, then the sign-off run"
	@echo "make model-loop   tracking-loop figures from the reference model"
	@echo "make cases        regenerate tests/cases from the reference model"
	@echo "make bench        testbench runs on the RTL (Verilator)"
	@echo "make sram-reads   every run again with the check of the SRAM reads"
	@echo "make xcheck       four-state run: no unknown control output after reset"
	@echo "make synth        synthesis; make equiv proves the netlist against the RTL"
	@echo "make place        floorplan, power grid, scan and global placement"
	@echo "make check-layout floorplan and scan targets on the placed design"
	@echo "make scan-shift   shift through every scan chain of the routed netlist"
	@echo "make layout       clock trees, routing, fill and GDS"
	@echo "make handoff      GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC"
	@echo "make eco-src      the sources of release 1.1: eco/ patches applied to a copy"
	@echo "make eco-bench    testbench runs of release 1.1 on its patched copy"
	@echo "make eco1         release 1.1 as an ECO on the routed 1.0 database"
	@echo "make handoff-eco1 hand-off views of release 1.1 in build/handoff-eco1"

include tools/tools.mk
-include model/model.mk
-include tb/tb.mk
-include flow/flow.mk
-include scripts/checks.mk
-include scripts/scan.mk
-include scripts/faults.mk
-include eco/eco.mk

# Continuous integration
ci: ci-bench
	$(MAKE) synth place check-layout check-layout-bad slvt-share equiv-placed
	$(MAKE) ci-early
	$(MAKE) ci-eco

ci-bench:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out $(SIGNOFF_OUT)/ci

# The patches of release 1.1 apply, and its testbench passes on the copy
ci-eco: eco-src
	signoff run $(SIGNOFF_ECO_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/ci-eco1

ci-early:
	signoff run $(SIGNOFF_CONFIG) --early build/pnr/placed.def --out $(SIGNOFF_OUT)/early

# Whole sign-off of release 1.0 and of its ECO, release 1.1, from a clean
# checkout, then the project's own checks of both layouts. Each
# check runs even when one before it fails, and the target fails if any did.
OWN_CHECKS := model-loop xcheck check-layout check-layout-bad slvt-share clocks scan-shift scan-shift-bad \
  check-views check-views-bad sram-reads

# The scan netlist is written first, because a planted fault in the sign-off
# run starts from it. SIGNOFF_FLAGS takes --record or --release.
SIGNOFF_THREADS := 6
SIGNOFF_FLAGS :=

# Both sign-off runs go side by side, each with its own log, while the own
# checks run; the verdicts are printed at the end.
signoff: layout handoff $(SCAN_DIR)/routed.v eco1 handoff-eco1
	@mkdir -p $(SIGNOFF_OUT)
	@echo "signoff: itic and itic_eco1 side by side, logs in $(SIGNOFF_OUT)/itic.log and itic_eco1.log"
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/itic \
	  > $(SIGNOFF_OUT)/itic.log 2>&1 & base=$$!; \
	signoff run $(SIGNOFF_ECO_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/itic_eco1 \
	  > $(SIGNOFF_OUT)/itic_eco1.log 2>&1 & eco=$$!; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) own-checks-eco1 || status=1; \
	wait $$base || status=1; \
	wait $$eco || status=1; \
	cat $(SIGNOFF_OUT)/itic.log $(SIGNOFF_OUT)/itic_eco1.log; \
	exit $$status

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "own-checks: $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: failed:$$failed"; exit 1; fi; \
	echo "own-checks: all passed"
