# 1.2 GHz speed grade
#
# The sources' RTL, synthesised and laid out by the same flow as the
# 1.125 GHz grade at 833.33 ps, in a build folder of its own.
# make g1200-TARGET runs make TARGET there, with the grade's functional
# period, crossing bound (in both modes) and tile port budget, which the
# constraints read from the environment (the Makefile's "Speed grade"), so
# g1200-tile-handoff, g1200-top-views and the rest make the grade's tile
# and top. The sign-off configurations pdaf_tile_1200 and pdaf_top_1200
# read the same folder and give the same values as mode variables.
# This file is read ahead of the Makefile's own sections.

G1200 := $(BUILD)/g1200
G1200_PERIOD := 833.33
G1200_BUDGET := 375
# The grade's tile synthesis makes no register copies (TILE_MAX_FANOUT
# empty): its netlist keeps the fanout limit without them (16 sinks at
# most in run r14-final), and copies would draw the tile, its views and so
# the top anew; a top drawn anew so (run r14-release-3) launched setup paths
# 30.1 ps after capture, over the clock report's 27 ps
G1200_VARS = BUILD=$(G1200) PICTURE_SUFFIX=_1200 SDC_CORE_PERIOD=$(G1200_PERIOD) \
  SDC_CROSSING_BOUND=$(G1200_PERIOD) SDC_PORT_BUDGET=$(G1200_BUDGET) \
  TOP_CLOCK_MAX_SKEW=30 TOP_CLOCK_DELAY_BUFFERS=4 TILE_MAX_FANOUT=

# The grade's sign-off runs, for the own checks and the hand-off
G1200_SIGNOFF_FLAGS = OWN_TILE_CONFIG=signoff/pdaf_tile_1200.toml OWN_SIGNOFF_pdaf_tile=$(BUILD)/signoff/pdaf_tile_1200 \
  OWN_SIGNOFF_pdaf_top=$(BUILD)/signoff/pdaf_top_1200 \
  HANDOFF_SIGNOFF_TILE=$(BUILD)/signoff/pdaf_tile_1200/report.json \
  HANDOFF_SIGNOFF_TOP=$(BUILD)/signoff/pdaf_top_1200/report.json \
  HANDOFF_SPEF_pdaf_top=$(BUILD)/signoff/pdaf_top_1200/parasitics

.PHONY: g1200-own-checks g1200-handoff g1200-handoff-consistency g1200-handoff-cases g1200-pin-map-check

# Targets whose checks read the grade's sign-off runs; every own check
# runs, whichever fails
g1200-own-checks:
	$(MAKE) -k $(G1200_VARS) $(G1200_SIGNOFF_FLAGS) own-checks

g1200-handoff g1200-handoff-consistency g1200-handoff-cases: g1200-%:
	$(MAKE) $(G1200_VARS) $(G1200_SIGNOFF_FLAGS) $*

# The grade's top keeps release 1.2's pin map
g1200-pin-map-check:
	$(MAKE) pin-map-check PIN_MAP_DEF=$(G1200)/pdaf_top/5_final.def

# Any other target of the flow or of the own checks
g1200-%:
	$(MAKE) $(G1200_VARS) $*

# The early sign-off of both levels of the grade, in both modes: the
# tile's layout after global placement and the top's synthesised netlist
# on the tile's views. CI runs it, so that an error in the grade's
# constraints shows before the long sign-off run.
.PHONY: g1200-ci-early
g1200-ci-early:
	$(MAKE) $(G1200_VARS) $(G1200)/pdaf_tile/2_1_place_global.odb $(G1200)/pdaf_top/synth/pdaf_top.v tile-views
	signoff run signoff/pdaf_tile_1200.toml --early $(G1200)/pdaf_tile/2_1_place_global.def --out $(BUILD)/ci/pdaf_tile_1200_early
	signoff run signoff/pdaf_top_1200.toml --early $(G1200)/pdaf_top/synth/pdaf_top.v --out $(BUILD)/ci/pdaf_top_1200_early

# Placed paths of a stage at the grade's period, by unit, with the cells'
# threshold voltages: PATHS_LEVEL is pdaf_tile or pdaf_top, PATHS_INPUT a
# saved stage, such as release 1.2's placed layout in $(BUILD), and PATHS_TILE
# the tile build whose views it reads
PATHS_LEVEL ?= pdaf_tile
PATHS_INPUT ?= $(G1200)/$(PATHS_LEVEL)/2_3_place_detail.odb
PATHS_TILE ?= $(G1200)/pdaf_tile
PATHS_ROUTED ?= $(if $(filter 4_% 5_%,$(notdir $(PATHS_INPUT))),1)
PATHS_OUT ?= $(G1200)/paths/$(PATHS_LEVEL)_$(notdir $(basename $(PATHS_INPUT))).log
.PHONY: g1200-paths
g1200-paths:
	@mkdir -p $(dir $(PATHS_OUT))
	@SDC_CORE_PERIOD=$(G1200_PERIOD) SDC_CROSSING_BOUND=$(G1200_PERIOD) SDC_PORT_BUDGET=$(G1200_BUDGET) \
	  $(if $(filter pdaf_top,$(PATHS_LEVEL)),$(TOP_LAYOUT_ENV) SDC_TILE_BUDGET=$(PATHS_TILE)/views/pdaf_tile_budget.tcl \
	    FLOW_MACRO_LEFS="$(SRAM_LEFS) $(PATHS_TILE)/views/pdaf_tile.lef" FLOW_MACRO_LIBS="$(SRAM_LIBS) $(PATHS_TILE)/views/pdaf_tile_SS.lib",$(TILE_LAYOUT_ENV)) \
	  PATHS_ROUTED=$(PATHS_ROUTED) FLOW_INPUT=$(PATHS_INPUT) FLOW_OUTPUT=$(dir $(PATHS_OUT))scratch.odb \
	  $(call layout_script,scripts/grade_paths.tcl,$(PATHS_OUT)) | grep '^grade paths'
