# Layout flow on laypnr

ifndef PNR_MK
PNR_MK := 1

FLOW_HOME ?= /opt/orfs/flow
# A speed grade gives its own folder, settings and constraints
LAYOUT_DIR := build/pnr
FLOW_CONFIG := flow/config.mk
PNR_DIR := $(CURDIR)/$(LAYOUT_DIR)
PNR_RESULTS := $(PNR_DIR)/results/asap7/itic/base
PNR_NETLIST := build/syn/itic.synth.v
PNR_SDC := constraints/func.sdc
# Every grade's constraints source this file
FUNC_COMMON_SDC := constraints/func_common.sdc
PNR_THREADS := 8

# Clock tree options of laypnr's own. The skew bound keeps the tree builder
# from spending skew on timing, which would move the port registers.
PNR_CTS_ARGS := -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -max_skew 40 -sink_clustering_enable -repair_clock_nets

# ORFS on laypnr, starting from the synthesized netlist. The -o options keep
# make from running the flow's own synthesis.
PNR_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(PNR_DIR) \
  OPENROAD_EXE=/usr/local/bin/laypnr NUM_CORES=$(PNR_THREADS) \
  CTS_ARGS='$(PNR_CTS_ARGS)' \
  -o $(PNR_RESULTS)/1_2_yosys.v -o $(PNR_RESULTS)/1_2_yosys.sdc

.PHONY: outline floorplan place cts grt route finish layout eco pnr-clean

# Size the outline from the netlist, once, because the outline is then frozen
outline: $(PNR_NETLIST)
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 NETLIST=$(PNR_NETLIST) OUTLINE=flow/outline.mk \
	  laypnr -threads $(PNR_THREADS) -exit flow/outline.tcl

# Take a new netlist or SDC in, and drop every stage built from the old one,
# because the -o options hide the change from the flow
$(PNR_RESULTS)/1_2_yosys.v: $(PNR_NETLIST) flow/outline.mk flow/config.mk $(FLOW_CONFIG)
	mkdir -p $(PNR_RESULTS)
	rm -f $(PNR_RESULTS)/1_synth.* $(PNR_RESULTS)/[2-6]_*
	cp $< $@

$(PNR_RESULTS)/1_2_yosys.sdc: $(PNR_SDC) $(FUNC_COMMON_SDC)
	mkdir -p $(PNR_RESULTS)
	rm -f $(PNR_RESULTS)/1_synth.* $(PNR_RESULTS)/[2-6]_*
	cp $< $@

floorplan: $(PNR_RESULTS)/1_2_yosys.v $(PNR_RESULTS)/1_2_yosys.sdc
	$(PNR_FLOW) floorplan
	ODB=$(PNR_RESULTS)/2_floorplan.odb DEF=$(PNR_DIR)/floorplan.def \
	  laypnr -threads $(PNR_THREADS) -exit flow/export_def.tcl

place: floorplan
	$(PNR_FLOW) place
	PLACED_DEF=$(PNR_DIR)/placed.def $(PNR_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl RUN_LOG_NAME_STEM=3_6_check

cts: place
	$(PNR_FLOW) cts

grt: cts
	$(PNR_FLOW) grt

route: grt
	$(PNR_FLOW) route

finish: route
	$(PNR_FLOW) finish
	$(call pnr_export,$(PNR_RESULTS))

layout: finish $(LAYOUT_DIR)/final.png

# Export a results folder as the final design: the DEF written from the
# database, and the stream with its pin metal on the drawing layers
define pnr_export
	@echo "export: final.def and final.gds from $(1)"
	ODB=$(1)/6_final.odb DEF=$(PNR_DIR)/final.def \
	  laypnr -threads $(PNR_THREADS) -exit flow/export_def.tcl > $(PNR_DIR)/export.log
	klayout -zz -rd input=$(1)/6_final.gds -rd output=$(PNR_DIR)/final.gds -r flow/gds_pins.py
	echo $(1) > $(PNR_DIR)/final.source
endef

# Repair the routed base run in a variant of its own, then finish that
PNR_ECO_RESULTS := $(PNR_DIR)/results/asap7/itic/eco
eco: $(PNR_RESULTS)/5_route.odb
	mkdir -p $(PNR_ECO_RESULTS)
	ECO_FROM=$(PNR_RESULTS) $(PNR_FLOW) FLOW_VARIANT=eco \
	  run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(PNR_FLOW) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds
	$(call pnr_export,$(PNR_ECO_RESULTS))

# Hand-off views of the final design, each corner's timing model written in
# a session with that corner alone
HANDOFF_DIR := build/handoff
HANDOFF_DEF := $(LAYOUT_DIR)/final.def
HANDOFF_GDS := $(LAYOUT_DIR)/final.gds
HANDOFF_FLOW_ARGS :=
PNR_FINAL = $(shell cat $(PNR_DIR)/final.source 2>/dev/null || echo $(PNR_RESULTS))
VIEW_FLOW = VIEW_RESULTS=$(PNR_FINAL) VIEW_SDC=$(PNR_DIR)/views.sdc $(PNR_FLOW) $(HANDOFF_FLOW_ARGS)

.PHONY: clocks handoff gds lef lib netlist spef sdc

# Clock latency and skew of the final design
clocks: $(LAYOUT_DIR)/final.def
	REPORT_RESULTS=$(PNR_FINAL) $(PNR_FLOW) \
	  run RUN_SCRIPT=$(CURDIR)/flow/clock_report.tcl RUN_LOG_NAME_STEM=clocks > $(PNR_DIR)/clocks.log
	grep "^clocks:" $(PNR_DIR)/clocks.log

handoff: gds lef lib netlist spef sdc
	@ls -l $(HANDOFF_DIR)

# The views are written from the constraints without set_driving_cell, kept
# outside the hand-off because they source the sign-off helper. The common
# file goes in place of the line that sources it, so that its driving cells
# are taken out too.
$(PNR_DIR)/views.sdc: $(PNR_SDC) $(FUNC_COMMON_SDC)
	mkdir -p $(PNR_DIR)
	sed -e '\|^source $(FUNC_COMMON_SDC)$$|{r $(FUNC_COMMON_SDC)' -e 'd;}' $< | sed '/set_driving_cell/d' > $@

gds: $(HANDOFF_GDS)
	mkdir -p $(HANDOFF_DIR)
	cp $< $(HANDOFF_DIR)/itic.gds

# The final design comes from the last finish or ECO
$(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.gds:
	$(MAKE) --no-print-directory finish

lef: $(PNR_DIR)/views.sdc $(HANDOFF_DEF)
	VIEW_LEF=$(CURDIR)/$(HANDOFF_DIR)/itic.lef $(VIEW_FLOW) CORNERS=slow \
	  run RUN_SCRIPT=$(CURDIR)/flow/write_views.tcl RUN_LOG_NAME_STEM=views_lef

lib: $(PNR_DIR)/views.sdc $(HANDOFF_DEF)
	VIEW_LIB=$(CURDIR)/$(HANDOFF_DIR)/itic_ss.lib $(VIEW_FLOW) CORNERS=slow \
	  run RUN_SCRIPT=$(CURDIR)/flow/write_views.tcl RUN_LOG_NAME_STEM=views_ss
	VIEW_LIB=$(CURDIR)/$(HANDOFF_DIR)/itic_ff.lib $(VIEW_FLOW) CORNERS=fast \
	  run RUN_SCRIPT=$(CURDIR)/flow/write_views.tcl RUN_LOG_NAME_STEM=views_ff

netlist: $(HANDOFF_DEF)
	mkdir -p $(HANDOFF_DIR)
	cp $(PNR_FINAL)/6_final.v $(HANDOFF_DIR)/itic.v

spef: $(HANDOFF_DEF)
	mkdir -p $(HANDOFF_DIR)
	cp $(PNR_FINAL)/6_final.spef $(HANDOFF_DIR)/itic.spef

sdc: $(HANDOFF_DIR)/itic_func.sdc $(HANDOFF_DIR)/itic_shift.sdc

# Hand over each mode's constraints without the sign-off helper, which the
# chip team does not have. Every budget names the reference pin that the
# helper gives on the routed layout in VIEW_RESULTS. The flow's own SDC can't
# serve, because it holds the functional mode alone, with the pins picked at
# the clock tree stage.
VIEW_RESULTS ?= $(PNR_FINAL)
$(HANDOFF_DIR)/itic_func.sdc: $(PNR_SDC) $(FUNC_COMMON_SDC)
$(HANDOFF_DIR)/itic_shift.sdc: constraints/shift.sdc
$(HANDOFF_DIR)/itic_%.sdc: flow/handoff_sdc.tcl $(HANDOFF_DEF)
	VIEW_RESULTS=$(abspath $(VIEW_RESULTS)) VIEW_SDC=$(abspath $(firstword $(filter %.sdc,$^))) HANDOFF_SDC=$(abspath $@) $(PNR_FLOW) $(HANDOFF_FLOW_ARGS) \
	  run RUN_SCRIPT=$(CURDIR)/flow/handoff_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_$*

pnr-clean:
	rm -rf $(PNR_DIR)/results $(PNR_DIR)/logs $(PNR_DIR)/reports $(PNR_DIR)/objects

endif
