# Layout flow on laypnr

ifndef PNR_MK
PNR_MK := 1

FLOW_HOME ?= /opt/orfs/flow
PNR_DIR := $(CURDIR)/build/pnr
PNR_RESULTS := $(PNR_DIR)/results/asap7/itic/base
PNR_NETLIST := build/syn/itic.synth.v
PNR_SDC := constraints/func.sdc
PNR_THREADS := 8

# ORFS on laypnr, starting from the synthesized netlist. The -o options keep
# make from running the flow's own synthesis.
PNR_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(PNR_DIR) \
  OPENROAD_EXE=/usr/local/bin/laypnr NUM_CORES=$(PNR_THREADS) \
  -o $(PNR_RESULTS)/1_2_yosys.v -o $(PNR_RESULTS)/1_2_yosys.sdc

.PHONY: outline floorplan place pnr-clean

# Size the outline from the netlist, once, because the outline is then frozen
outline: $(PNR_NETLIST)
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 NETLIST=$(PNR_NETLIST) OUTLINE=flow/outline.mk \
	  laypnr -threads $(PNR_THREADS) -exit flow/outline.tcl

# Take a new netlist or SDC in, and drop every stage built from the old one,
# because the -o options hide the change from the flow
$(PNR_RESULTS)/1_2_yosys.v: $(PNR_NETLIST)
	mkdir -p $(PNR_RESULTS)
	rm -f $(PNR_RESULTS)/1_synth.* $(PNR_RESULTS)/[23]_*
	cp $< $@

$(PNR_RESULTS)/1_2_yosys.sdc: $(PNR_SDC)
	mkdir -p $(PNR_RESULTS)
	rm -f $(PNR_RESULTS)/1_synth.* $(PNR_RESULTS)/[23]_*
	cp $< $@

floorplan: $(PNR_RESULTS)/1_2_yosys.v $(PNR_RESULTS)/1_2_yosys.sdc
	$(PNR_FLOW) floorplan
	ODB=$(PNR_RESULTS)/2_floorplan.odb DEF=$(PNR_DIR)/floorplan.def \
	  laypnr -threads $(PNR_THREADS) -exit flow/export_def.tcl

place: floorplan
	$(PNR_FLOW) place
	PLACED_DEF=$(PNR_DIR)/placed.def $(PNR_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl RUN_LOG_NAME_STEM=3_6_check

pnr-clean:
	rm -rf $(PNR_DIR)/results $(PNR_DIR)/logs $(PNR_DIR)/reports $(PNR_DIR)/objects

endif
