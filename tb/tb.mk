# Testbench

TB_DIR := build/tb
TB_TOP := itic_tb
TB_SOURCES := tb/itic_tb.sv
TB_MODELS := sim/fakeram_256x64.v sim/ICGx1_ASAP7_75t_R.v sim/INVx1_ASAP7_75t_R.v sim/AO22x1_ASAP7_75t_R.v
TB_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TB_PERIOD_NS := 1.0
TB_RUN ?= ahb

.PHONY: bench bench-build bench-4state xcheck

# Build the bench as sign-off does
$(TB_DIR)/obj/$(TB_TOP): $(TB_SOURCES) $(TB_RTL) $(TB_MODELS) design.json
	@mkdir -p $(TB_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 4 --build-jobs 4 \
	  --top-module $(TB_TOP) -Mdir $(TB_DIR)/obj -o $(TB_TOP) \
	  $(TB_MODELS) $(TB_RTL) $(TB_SOURCES) > $(TB_DIR)/build.log 2>&1 \
	  || { tail -20 $(TB_DIR)/build.log; exit 1; }

bench-build: $(TB_DIR)/obj/$(TB_TOP)

# Play every run of design.json, one log each
bench: $(TB_DIR)/obj/$(TB_TOP)
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
	  > $(TB_DIR)/plusargs.txt
	@failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  $(TB_DIR)/obj/$(TB_TOP) $$args +period_ns=$(TB_PERIOD_NS) > $(TB_DIR)/$$name.log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(TB_DIR)/$$name.log | tail -1); \
	  echo "bench: $$name: $${verdict:-no verdict} ($$(grep -E '^FIGURE' $(TB_DIR)/$$name.log | tr '\n' ' '))"; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	done < $(TB_DIR)/plusargs.txt; \
	echo "bench: $$failed run(s) failed, logs in $(TB_DIR)"; \
	[ $$failed -eq 0 ]

# Four-state simulation of one run
bench-4state:
	@mkdir -p $(TB_DIR)/4state
	$(SIM4) $(SIM4_FLAGS) --top $(TB_TOP) $(TB_MODELS) $(TB_RTL) $(TB_SOURCES) \
	  +test=$(TB_RUN) +period_ns=$(TB_PERIOD_NS) > $(TB_DIR)/4state/$(TB_RUN).log 2>&1; \
	  tail -3 $(TB_DIR)/4state/$(TB_RUN).log; \
	  grep -q '^BENCH PASS' $(TB_DIR)/4state/$(TB_RUN).log

# No unknown control output after reset, in four states
xcheck:
	@$(MAKE) --no-print-directory bench-4state TB_RUN=xcheck

# Every run again with the check of the neighbour buffer reads, which looks
# inside the design and so stays out of the sign-off testbench. Each run must
# end with its read count and no read past the last captured word.
SRAM_READS_DIR := build/tb-reads

.PHONY: sram-reads
sram-reads:
	@status=0; \
	$(MAKE) --no-print-directory bench TB_DIR=$(SRAM_READS_DIR) \
	  TB_SOURCES="tb/itic_sram_reads.sv $(TB_SOURCES)" || status=1; \
	grep -h "past the last word captured" $(SRAM_READS_DIR)/test=*.log | head -3; \
	for log in $(SRAM_READS_DIR)/test=*.log; do \
	  grep -q "^sram reads: [0-9]* neighbour buffer reads, 0 past" $$log \
	    || { echo "sram-reads: $$log ends without a clean read count"; status=1; }; \
	done; \
	[ $$status -eq 0 ] && echo "sram-reads: PASS"; \
	exit $$status

# Every run at both read periods of the releases and at four HCLK start
# phases, HCLK drifting against clk_rd in each
PHASE_PERIODS := 1.0 0.909
PHASE_STARTS := 0.37 1.11 2.62 3.88
PHASE_JOBS := 4
PHASE_DESIGN := design.json

.PHONY: phase-runs
phase-runs: $(TB_DIR)/obj/$(TB_TOP)
	python3 -B scripts/phase_runs.py --bench $< --design $(PHASE_DESIGN) --periods $(PHASE_PERIODS) \
	  --phases $(PHASE_STARTS) --logs $(TB_DIR)/phases --jobs $(PHASE_JOBS)

# Snapshot bank through a read reset that reaches the handshake flip-flops
# at different edges. The check forces flip-flops inside the design, so it
# has a top of its own and stays out of the sign-off testbench.
SKEW_DIR = $(TB_DIR)-skew
SKEW_TOP := itic_reset_skew
SKEW_PERIODS := 1.0 0.909

$(SKEW_DIR)/obj/$(SKEW_TOP): tb/itic_reset_skew.sv $(TB_RTL) $(TB_MODELS) design.json
	@mkdir -p $(SKEW_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 4 --build-jobs 4 \
	  --top-module $(SKEW_TOP) -Mdir $(SKEW_DIR)/obj -o $(SKEW_TOP) \
	  $(TB_MODELS) $(TB_RTL) tb/itic_reset_skew.sv > $(SKEW_DIR)/build.log 2>&1 \
	  || { tail -20 $(SKEW_DIR)/build.log; exit 1; }

.PHONY: reset-skew
reset-skew: $(SKEW_DIR)/obj/$(SKEW_TOP)
	@status=0; \
	for period in $(SKEW_PERIODS); do \
	  log=$(SKEW_DIR)/period_ns=$$period.log; \
	  $< +period_ns=$$period > $$log 2>&1 || status=1; \
	  grep -E "^MISMATCH" $$log | head -4; \
	  verdict=$$(grep -E "^reset-skew: (PASS|FAIL)$$" $$log | tail -1); \
	  echo "reset-skew: at $$period ns: $${verdict:-no verdict} ($$(grep -E 'comparisons' $$log))"; \
	  [ "$$verdict" = "reset-skew: PASS" ] || status=1; \
	done; \
	[ $$status -eq 0 ] && echo "reset-skew: PASS" || echo "reset-skew: FAIL"; \
	exit $$status
