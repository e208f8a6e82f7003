# Layout checks

.PHONY: check-layout check-layout-bad slvt-share

check-layout: build/pnr/placed.def build/pnr/floorplan.def
	python3 scripts/check_layout.py --def build/pnr/placed.def --floorplan build/pnr/floorplan.def

# Move HWRITE off the west edge in a copy of the placed design, and pass only
# if the check then fails
check-layout-bad: build/pnr/placed.def build/pnr/floorplan.def
	awk '/^ *- HWRITE /{moved = 1} moved && /FIXED \(/{sub(/FIXED \( [0-9]+ [0-9]+ \)/, "FIXED ( 30000 12 )"); moved = 0} {print}' \
	  build/pnr/placed.def > build/pnr/bad_pin.def
	! python3 scripts/check_layout.py --def build/pnr/bad_pin.def --floorplan build/pnr/floorplan.def

slvt-share: build/pnr/placed.def
	python3 scripts/slvt_share.py build/pnr/placed.def

# Hand-off views

.PHONY: check-views check-views-bad

VIEWS_DIR := build/handoff
VIEWS_CHECK_DIR := build/views-check

# Check a LEF against the other hand-off views, the die and the pin lists
check_views = python3 scripts/check_views.py --lef $(1) \
  --lib $(VIEWS_DIR)/itic_ss.lib --lib $(VIEWS_DIR)/itic_ff.lib --netlist $(VIEWS_DIR)/itic.v \
  --def build/pnr/final.def --outline flow/outline.mk \
  --pins pins/west.txt pins/south.txt --sdc constraints/func.sdc

check-views:
	$(call check_views,$(VIEWS_DIR)/itic.lef)

# Swap the two northmost west pins in a copy of the LEF, and pass only if the
# pin order check then fails
check-views-bad:
	mkdir -p $(VIEWS_CHECK_DIR)
	sed -e 's/\<smp_in_valid\>/@swap@/g' -e 's/\<smp_in_sync\>/smp_in_valid/g' -e 's/@swap@/smp_in_sync/g' \
	  $(VIEWS_DIR)/itic.lef > $(VIEWS_CHECK_DIR)/itic.lef
	! $(call check_views,$(VIEWS_CHECK_DIR)/itic.lef) > $(VIEWS_CHECK_DIR)/swapped.log
	cat $(VIEWS_CHECK_DIR)/swapped.log
	grep -q "FAIL pins west.txt" $(VIEWS_CHECK_DIR)/swapped.log
