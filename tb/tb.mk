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
