# Banjul-ITIC build

SIGNOFF_CONFIG := signoff/itic.toml
SIGNOFF_ECO_CONFIG := signoff/itic_eco1.toml
SIGNOFF_OUT := build/signoff
CI_CHECKS := lock,design,bench,coverage,mutants

.PHONY: all help ci ci-bench ci-base ci-grade ci-early ci-early-1100 ci-eco signoff own-checks
all: help

help:
	@echo "make ci           what CI runs: bench sign-off, flow to global placement, checks"
	@echo "make signoff      every level from a clean checkout to GDS, then the sign-off run"
	@echo "make model-loop   tracking-loop figures from the reference model"
	@echo "make cases        regenerate tests/cases from the reference model"
	@echo "make bench        testbench runs on the RTL (Verilator)"
	@echo "make phase-runs   every run at 1.0 and 0.909 ns and four HCLK start phases; eco- and g1100- for 1.1 and 1.2"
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
	@echo "make g1100-RULE   any rule above for the 1,100 MHz grade, release 1.2, in build/g1100"
	@echo "make survey-1100  failing paths of a routed layout at the grade's period, by part and cause"

include tools/tools.mk
-include model/model.mk
-include tb/tb.mk
-include flow/flow.mk
-include scripts/checks.mk
-include scripts/scan.mk
-include scripts/faults.mk
-include eco/eco.mk
-include grade/grade.mk

# Continuous integration
# Four parts run side by side, with their thread counts pinned to share 15
# cores: the bench sign-off with its coverage and mutants, the layout of 1.0
# and of the speed grade up to placement with their checks and the early
# sign-off, each followed by the phase runs of its testbench, and the sources
# and bench of release 1.1.
CI_THREADS := 4
CI_BENCH_THREADS := 5
CI_ECO_THREADS := 2

ci: eco-src
	@scripts/ci_parts.sh ci-bench ci-base ci-grade ci-eco

ci-bench:
	signoff run $(SIGNOFF_CONFIG) -j $(CI_BENCH_THREADS) --only $(CI_CHECKS) --out $(SIGNOFF_OUT)/ci

ci-base:
	$(MAKE) synth place check-layout check-layout-bad slvt-share equiv-placed \
	  SYNTH_THREADS=$(CI_THREADS) PNR_THREADS=$(CI_THREADS)
	$(MAKE) ci-early
	$(MAKE) phase-runs

ci-grade:
	$(MAKE) g1100-synth g1100-place g1100-check-layout g1100-check-layout-bad g1100-slvt-share g1100-equiv-placed \
	  SYNTH_THREADS=$(CI_THREADS) PNR_THREADS=$(CI_THREADS)
	$(MAKE) ci-early-1100
	$(MAKE) g1100-phase-runs

# The patches of release 1.1 apply, and its testbench passes on the copy
ci-eco:
	signoff run $(SIGNOFF_ECO_CONFIG) -j $(CI_ECO_THREADS) --only lock,design,bench --out $(SIGNOFF_OUT)/ci-eco1

ci-early:
	signoff run $(SIGNOFF_CONFIG) -j $(CI_THREADS) --early build/pnr/placed.def --out $(SIGNOFF_OUT)/early

ci-early-1100:
	signoff run $(GRADE_CONFIG) -j $(CI_THREADS) --early $(GRADE_DIR)/pnr/placed.def --out $(SIGNOFF_OUT)/early-1100

# Whole sign-off of release 1.0, of its ECO release 1.1 and of the 1,100 MHz
# grade release 1.2, from a clean checkout, then the project's own checks of
# the three layouts. Each check runs even when one before it fails, and the
# target fails if any did.
OWN_CHECKS := model-loop xcheck phase-runs eco-phase-runs check-layout check-layout-bad slvt-share clocks \
  scan-shift scan-shift-bad check-views check-views-bad sram-reads

# The scan netlist is written first, because a planted fault in the sign-off
# run starts from it. SIGNOFF_FLAGS takes --record or --release. The three
# runs share the machine's 15 cores.
SIGNOFF_THREADS := 5
SIGNOFF_FLAGS :=

# The three sign-off runs go side by side, each with its own log, while the
# own checks run; the verdicts are printed at the end.
signoff: layout handoff $(SCAN_DIR)/routed.v eco1 handoff-eco1 g1100-layout g1100-handoff
	@mkdir -p $(SIGNOFF_OUT)
	@echo "signoff: itic, itic_eco1 and itic_1100 side by side, logs in $(SIGNOFF_OUT)/*.log"
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/itic \
	  > $(SIGNOFF_OUT)/itic.log 2>&1 & base=$$!; \
	signoff run $(SIGNOFF_ECO_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/itic_eco1 \
	  > $(SIGNOFF_OUT)/itic_eco1.log 2>&1 & eco=$$!; \
	signoff run $(GRADE_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/itic_1100 \
	  > $(SIGNOFF_OUT)/itic_1100.log 2>&1 & grade=$$!; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) own-checks-eco1 || status=1; \
	$(MAKE) own-checks-1100 || status=1; \
	wait $$base || status=1; \
	wait $$eco || status=1; \
	wait $$grade || status=1; \
	cat $(SIGNOFF_OUT)/itic.log $(SIGNOFF_OUT)/itic_eco1.log $(SIGNOFF_OUT)/itic_1100.log; \
	exit $$status

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "own-checks: $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: failed:$$failed"; exit 1; fi; \
	echo "own-checks: all passed"
