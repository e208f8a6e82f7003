# Speed grade 1,100 MHz

GRADE_DIR := build/g1100
GRADE_HANDOFF := build/handoff-1100
GRADE_SDC := constraints/func_1100.sdc
GRADE_PERIOD_NS := 0.909
GRADE_SYNTH_EFFORT := high
GRADE_CONFIG := signoff/itic_1100.toml
GRADE_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("grade/design.json"))["files"]))')
GRADE_TB = $(shell python3 -c 'import json; print(" ".join(json.load(open("grade/design.json"))["bench"]["files"]))')
GRADE_RESULTS := $(GRADE_DIR)/pnr/results/asap7/itic/base
GRADE_FINAL = $(shell cat $(GRADE_DIR)/pnr/final.source 2>/dev/null || echo $(GRADE_RESULTS))

# Every rule of release 1.0 runs for the grade as g1100-RULE, on the release
# 1.1 sources with the grade's crossing module, constraints, settings and
# folders
GRADE_VARS = SYNTH_DIR=$(GRADE_DIR)/syn SYNTH_SDC=$(GRADE_SDC) SYNTH_EFFORT=$(GRADE_SYNTH_EFFORT) RTL_FILES="$(GRADE_RTL)" \
  LAYOUT_DIR=$(GRADE_DIR)/pnr FLOW_CONFIG=grade/config.mk PNR_SDC=$(GRADE_SDC) \
  PNR_NETLIST=$(GRADE_DIR)/syn/itic.synth.v SCAN_DIR=$(GRADE_DIR)/scan \
  HANDOFF_DIR=$(GRADE_HANDOFF) VIEWS_DIR=$(GRADE_HANDOFF) VIEWS_CHECK_DIR=$(GRADE_DIR)/views-check \
  TB_DIR=$(GRADE_DIR)/tb TB_RTL="$(GRADE_RTL)" TB_SOURCES="$(GRADE_TB)" TB_PERIOD_NS=$(GRADE_PERIOD_NS) \
  FAULT_DIR=$(GRADE_DIR)/faults PHASE_DESIGN=grade/design.json

g1100-%: eco-src
	$(MAKE) --no-print-directory $(GRADE_VARS) $*

# Own checks of the grade
OWN_CHECKS_1100 := loops-1100 loops-1100-bad g1100-xcheck g1100-check-layout g1100-check-layout-bad \
  slvt-1100 slvt-1100-bad g1100-clocks g1100-scan-shift g1100-scan-shift-bad \
  g1100-check-views g1100-check-views-bad views-1100-lef g1100-equiv g1100-equiv-placed equiv-1100-routed \
  g1100-phase-runs g1100-reset-skew

.PHONY: own-checks-1100 loops-1100 loops-1100-bad slvt-1100 slvt-1100-bad views-1100-lef equiv-1100-routed

own-checks-1100:
	@failed=""; \
	for check in $(OWN_CHECKS_1100); do \
	  echo "own-checks-1100: $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks-1100: failed:$$failed"; exit 1; fi; \
	echo "own-checks-1100: all passed"

# Both loops of each side close in one cycle: the flow's final report at SS
GRADE_REPORT_LOG = $(GRADE_DIR)/pnr/logs/asap7/itic/$(notdir $(GRADE_FINAL))/6_report.log
loops-1100: $(GRADE_DIR)/pnr/final.def
	python3 scripts/loop_slacks.py $(GRADE_REPORT_LOG)

# Make one accumulator loop miss in a copy of the report, and pass only if
# the check then fails
loops-1100-bad: $(GRADE_DIR)/pnr/final.def
	@mkdir -p $(GRADE_DIR)/loops-check
	sed -E 's/^(timing: u_lo accumulator loop )[0-9.]+ ps/\1-3.0 ps/' $(GRADE_REPORT_LOG) > $(GRADE_DIR)/loops-check/6_report.log
	! python3 scripts/loop_slacks.py $(GRADE_DIR)/loops-check/6_report.log

# SLVT share of the placed layout against the plan's 25 % and of the final one
# against the limit
slvt-1100: $(GRADE_DIR)/pnr/placed.def $(GRADE_DIR)/pnr/final.def
	python3 scripts/slvt_share.py --limit 25 $(GRADE_DIR)/pnr/placed.def
	python3 scripts/slvt_share.py $(GRADE_DIR)/pnr/final.def

# Swap every RVT cell of a copy of the final layout to SLVT, and pass only if
# the check then fails
slvt-1100-bad: $(GRADE_DIR)/pnr/final.def
	@mkdir -p $(GRADE_DIR)/slvt-check
	sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $< > $(GRADE_DIR)/slvt-check/final.def
	! python3 scripts/slvt_share.py $(GRADE_DIR)/slvt-check/final.def

# The grade takes 1.0's slot: its LEF must equal 1.0's
views-1100-lef: $(GRADE_HANDOFF)/itic.lef $(HANDOFF_DIR)/itic.lef
	cmp $(HANDOFF_DIR)/itic.lef $(GRADE_HANDOFF)/itic.lef
	@echo "views-1100-lef: PASS, the LEF of the grade equals the LEF of 1.0"

$(GRADE_HANDOFF)/itic.lef:
	$(MAKE) --no-print-directory g1100-handoff

# The routed netlist against the grade's RTL
equiv-1100-routed: $(GRADE_DIR)/pnr/final.def
	$(MAKE) --no-print-directory g1100-equiv-placed PLACED_ODB=$(GRADE_FINAL)/6_final.odb \
	  EQUIV_PLACED_DIR=$(GRADE_DIR)/pnr/equiv-routed

$(GRADE_DIR)/pnr/final.def:
	$(MAKE) --no-print-directory g1100-layout

$(GRADE_DIR)/pnr/placed.def:
	$(MAKE) --no-print-directory g1100-place

# Survey of a layout at the grade's period: the failing setup ends by part
# and cause at SS, then the hold ends under the flow's margin at FF, each
# corner in a session of its own. By default the routed release 1.1.
SURVEY_RESULTS := build/pnr/results/asap7/itic/eco1
SURVEY_NAME := $(notdir $(SURVEY_RESULTS))
SURVEY_OUT := $(abspath $(GRADE_DIR))/survey/$(SURVEY_NAME)
.PHONY: survey-1100 survey-1100-run
survey-1100: eco-src
	@mkdir -p $(dir $(SURVEY_OUT))
	$(MAKE) --no-print-directory $(GRADE_VARS) survey-1100-run SURVEY_RESULTS=$(abspath $(SURVEY_RESULTS))

survey-1100-run:
	SURVEY_RESULTS=$(SURVEY_RESULTS) SURVEY_SDC=$(abspath $(GRADE_SDC)) SURVEY_OUT=$(SURVEY_OUT) \
	  $(PNR_FLOW) CORNERS=slow run RUN_SCRIPT=$(CURDIR)/flow/grade_survey.tcl RUN_LOG_NAME_STEM=survey_$(SURVEY_NAME) \
	  > $(SURVEY_OUT).log 2>&1 || { tail -20 $(SURVEY_OUT).log; exit 1; }
	@grep "^survey:" $(SURVEY_OUT).log
	SURVEY_RESULTS=$(SURVEY_RESULTS) SURVEY_SDC=$(abspath $(GRADE_SDC)) SURVEY_OUT=$(SURVEY_OUT)_hold SURVEY_HOLD=10 \
	  $(PNR_FLOW) CORNERS=fast run RUN_SCRIPT=$(CURDIR)/flow/grade_survey.tcl RUN_LOG_NAME_STEM=survey_$(SURVEY_NAME)_hold \
	  > $(SURVEY_OUT)_hold.log 2>&1 || { tail -20 $(SURVEY_OUT)_hold.log; exit 1; }
	@grep "^survey:\|^worst" $(SURVEY_OUT)_hold.log
