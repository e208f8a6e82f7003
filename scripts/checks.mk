# Layout checks

.PHONY: check-layout check-layout-bad slvt-share

check-layout: $(LAYOUT_DIR)/placed.def $(LAYOUT_DIR)/floorplan.def
	python3 scripts/check_layout.py --def $(LAYOUT_DIR)/placed.def --floorplan $(LAYOUT_DIR)/floorplan.def

# Move HWRITE off the west edge in a copy of the placed design, and pass only
# if the check then fails
check-layout-bad: $(LAYOUT_DIR)/placed.def $(LAYOUT_DIR)/floorplan.def
	awk '/^ *- HWRITE /{moved = 1} moved && /FIXED \(/{sub(/FIXED \( [0-9]+ [0-9]+ \)/, "FIXED ( 30000 12 )"); moved = 0} {print}' \
	  $(LAYOUT_DIR)/placed.def > $(LAYOUT_DIR)/bad_pin.def
	! python3 scripts/check_layout.py --def $(LAYOUT_DIR)/bad_pin.def --floorplan $(LAYOUT_DIR)/floorplan.def

slvt-share: $(LAYOUT_DIR)/placed.def
	python3 scripts/slvt_share.py $(LAYOUT_DIR)/placed.def

# Hand-off views

.PHONY: check-views check-views-bad

VIEWS_DIR := build/handoff
VIEWS_CHECK_DIR := build/views-check

# Check a LEF and the SDC files of a folder against the other hand-off views,
# the die and the pin lists
check_views = python3 scripts/check_views.py --lef $(1) \
  --lib $(VIEWS_DIR)/itic_ss.lib --lib $(VIEWS_DIR)/itic_ff.lib --netlist $(VIEWS_DIR)/itic.v \
  --def $(LAYOUT_DIR)/final.def --outline flow/outline.mk \
  --pins pins/west.txt pins/south.txt --sdc $(PNR_SDC) \
  --handoff $(2) --handoff-sdc $(2)/itic_func.sdc $(2)/itic_shift.sdc

check-views:
	$(call check_views,$(VIEWS_DIR)/itic.lef,$(VIEWS_DIR))

# Swap the two northmost west pins in a copy of the LEF, source the sign-off
# helper in a copy of the functional SDC and read a project file in a copy of
# the shift SDC, and pass only if the check then fails on each
check-views-bad:
	mkdir -p $(VIEWS_CHECK_DIR)/sdc
	sed -e 's/\<smp_in_valid\>/@swap@/g' -e 's/\<smp_in_sync\>/smp_in_valid/g' -e 's/@swap@/smp_in_sync/g' \
	  $(VIEWS_DIR)/itic.lef > $(VIEWS_CHECK_DIR)/itic.lef
	! $(call check_views,$(VIEWS_CHECK_DIR)/itic.lef,$(VIEWS_DIR)) > $(VIEWS_CHECK_DIR)/swapped.log
	cat $(VIEWS_CHECK_DIR)/swapped.log
	grep -q "FAIL pins west.txt" $(VIEWS_CHECK_DIR)/swapped.log
	sed '/^# Budgets count from/a source /opt/signoff/sdc.tcl' $(VIEWS_DIR)/itic_func.sdc > $(VIEWS_CHECK_DIR)/sdc/itic_func.sdc
	sed '/^# Budgets count from/a read_sdc ../constraints/common.sdc' $(VIEWS_DIR)/itic_shift.sdc \
	  > $(VIEWS_CHECK_DIR)/sdc/itic_shift.sdc
	! $(call check_views,$(VIEWS_DIR)/itic.lef,$(VIEWS_CHECK_DIR)/sdc) > $(VIEWS_CHECK_DIR)/sourced.log
	cat $(VIEWS_CHECK_DIR)/sourced.log
	grep -q "FAIL sdc itic_func.sdc: itic_func.sdc:[0-9]*: sources a file" $(VIEWS_CHECK_DIR)/sourced.log
	grep -q "FAIL sdc itic_shift.sdc: itic_shift.sdc:[0-9]*: names ../constraints/common.sdc" $(VIEWS_CHECK_DIR)/sourced.log
