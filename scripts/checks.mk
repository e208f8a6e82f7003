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
