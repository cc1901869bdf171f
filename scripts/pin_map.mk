# Pin map of the top

PIN_MAP_DEF ?= $(BUILD)/pdaf_top/5_final.def
PIN_MAP_CASES := $(BUILD)/pin_map_cases

.PHONY: pin-map pin-map-check pin-map-cases

pin-map:
	$(PYTHON) scripts/pin_map.py --def $(PIN_MAP_DEF) --out doc/pin_map.rst

pin-map-check:
	$(PYTHON) scripts/pin_map.py --check --def $(PIN_MAP_DEF) --out doc/pin_map.rst

# Move one pixel pin 2 um north in a copy of the final DEF; the check must
# find the committed map out of date
pin-map-cases:
	@mkdir -p $(PIN_MAP_CASES)
	@awk '/^ *- s_axis_pix_tdata\[40\] / { moving = 1 } \
	  moving && /\+ (FIXED|PLACED) \(/ { $$5 += 2000; moving = 0 } { print }' \
	  $(PIN_MAP_DEF) > $(PIN_MAP_CASES)/moved_pin.def
	$(call expect_fail,pin_map_moved_pin,$(PYTHON) scripts/pin_map.py --check --def $(PIN_MAP_CASES)/moved_pin.def --out doc/pin_map.rst,FAIL doc/pin_map.rst differs)

# Shapes of the top's west pins in release 1.2's final DEF, which both
# grades' floorplans copy (TOP_PIN_SHAPES), since place_pins orders them by
# the netlist's connections. Release 1.2's top is built at tag v1.3
# (build/eco/pdaf_top/5_final.def there); name that DEF as PIN_SHAPES_DEF.
PIN_SHAPES := flow/pdaf_top/pins_release_1.2.txt
PIN_SHAPES_DEF ?=
.PHONY: pin-shapes
pin-shapes:
	@test -n "$(PIN_SHAPES_DEF)" || { echo "pin-shapes: FAIL, name release 1.2's final top DEF as PIN_SHAPES_DEF"; exit 1; }
	$(PYTHON) scripts/pin_shapes.py --def $(PIN_SHAPES_DEF) --ports 'm_axis_est_*' 'ring_*' 'scan_*' test_mode rst_core_n rst_ring_n --out $(PIN_SHAPES)
