# Banjul-ITIC build

.PHONY: all help
all: help

help:
	@echo "make model-loop   tracking-loop figures from the reference model"
	@echo "make cases        regenerate tests/cases from the reference model"
	@echo "make bench        testbench runs on the RTL"
	@echo "make synth        synthesis"
	@echo "make place        floorplan, power grid and global placement"
	@echo "make ci           what CI runs"

include tools/tools.mk
-include model/model.mk
-include tb/tb.mk
-include flow/flow.mk
-include scripts/checks.mk
