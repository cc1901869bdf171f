# Konstanz-PDAF

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := help

BUILD := build
THREADS := 8
# The tile's shift count; empty keeps the RTL's default
NSHIFT ?=

include tools/tools.mk

# Later stages of the flow and own checks keep their rules in files of their own
include $(sort $(wildcard flow/*/*.mk scripts/*.mk))

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PYTHON := python3

export PLATFORM_DIR THREADS

.PHONY: help FORCE
FORCE:

help:
	@echo "Flow:   tile-synth tile-floorplan tile-place-global tile-place tile-clock tile-views"
	@echo "        top-synth top-floorplan top-place-global top-place top-clock"
	@echo "Checks: checks check-tile check-top check-cases"
	@echo "CI:     ci ci-signoff ci-flow ci-equivalence ci-floorplan; grade: g1200-TARGET, g1200-ci-early"

# ---------------------------------------------------------------------------
# Content hashing
# ---------------------------------------------------------------------------

# A stage runs when the content of its inputs or its settings differ from
# those of its last successful run, whatever the files' dates. Each output
# keeps that hash in OUTPUT.hash; a later stage hashes that file in place of
# the earlier stage's large output. The stage prints the summary lines of
# its log, or the log's end when it fails.
# $(call when_changed,FILES,SETTINGS,COMMAND,LOG)
define when_changed
@mkdir -p $(@D) $(dir $(4))
@hash=$$({ sha256sum $(1) | cut -d' ' -f1; echo '$(2) $(TOOL_VERSIONS) threads=$(THREADS)$(GRADE_SETTINGS)'; } | sha256sum | cut -c1-64); \
if [ -e $@ ] && [ "$$hash" = "$$(cat $@.hash 2>/dev/null)" ]; then \
  echo "up to date: $@"; \
else \
  rm -f $@.hash; echo "make: $@"; \
  if $(3); then \
    grep -E '^[a-z ]+: ' $(4) | grep -v '^read ' || true; \
    echo $$hash > $@.hash; \
  else \
    tail -25 $(4); echo "failed: $@, see $(4)"; exit 1; \
  fi; \
fi
endef

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

# RTL lists come from the design descriptions; rtl/macros holds the SRAM
# models for simulation, which synthesis replaces by the macros' views.
# Both speed grades are made from the same RTL. RTL_DIR reads a copy of
# rtl/ elsewhere, with the same file names.
json_files = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if not f.startswith("rtl/macros/")))' $(1) 2>/dev/null)
RTL_DIR ?= rtl
rtl_in = $(patsubst rtl/%,$(RTL_DIR)/%,$(1))
ifeq ($(origin TILE_RTL),undefined)
TILE_RTL := $(call rtl_in,$(call json_files,designs/pdaf_tile.json))
endif
ifeq ($(origin TOP_RTL),undefined)
TOP_RTL := $(call rtl_in,$(call json_files,design.json))
endif
ifeq ($(strip $(TILE_RTL)),)
$(error no RTL list from designs/pdaf_tile.json)
endif
RTL_READY :=

# Speed grade: the functional period, crossing bound and tile port budget
# in ps, which the constraints read from the environment; empty keeps the
# 1.125 GHz grade's values (flow/grade/grade.mk sets the 1.2 GHz grade's)
SDC_CORE_PERIOD ?=
SDC_CROSSING_BOUND ?=
SDC_PORT_BUDGET ?=
export SDC_CORE_PERIOD SDC_CROSSING_BOUND SDC_PORT_BUDGET
# Release 1.2's west pin shapes, which both grades' top floorplans copy
# (flow/pdaf_top/pins.tcl), since a new synthesis would reorder them;
# empty places them by their connections
TOP_PIN_SHAPES ?= flow/pdaf_top/pins_release_1.2.txt
export TOP_PIN_SHAPES
# The top's register tree: its skew bound in ps and the buffers ahead of
# its root (flow/pdaf_top/setup.tcl gives the reasons)
TOP_CLOCK_MAX_SKEW ?= 20
TOP_CLOCK_DELAY_BUFFERS ?= 2
export TOP_CLOCK_MAX_SKEW TOP_CLOCK_DELAY_BUFFERS
GRADE_SETTINGS := $(if $(SDC_CORE_PERIOD)$(SDC_CROSSING_BOUND)$(SDC_PORT_BUDGET), period=$(SDC_CORE_PERIOD) bound=$(SDC_CROSSING_BOUND) budget=$(SDC_PORT_BUDGET))

SRAM_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
SRAM_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

FLOW_COMMON := flow/common/open.tcl flow/common/procs.tcl

# ---------------------------------------------------------------------------
# Correlator tile
# ---------------------------------------------------------------------------

TILE := $(BUILD)/pdaf_tile
TILE_NETLIST := $(TILE)/synth/pdaf_tile.v
TILE_SETTINGS := nshift=$(NSHIFT)
TILE_LAYOUT_ENV := FLOW_BLOCK=pdaf_tile FLOW_SDC=constraints/pdaf_tile.sdc FLOW_CORNER=SS \
  FLOW_MACRO_LEFS= FLOW_MACRO_LIBS=
SLVT_LEAK_PRICE := 0.04
# The specification's fanout limit, which the tile's synthesis keeps by
# register copies (tools/synth.tcl)
TILE_MAX_FANOUT := 16

.PHONY: tile-synth tile-floorplan tile-place-global tile-place tile-clock tile-views

tile-synth: $(TILE_NETLIST)
$(TILE_NETLIST): $(RTL_READY) FORCE
	$(call when_changed,$(TILE_RTL) constraints/pdaf_tile.sdc tools/synth.tcl,$(TILE_SETTINGS) leak=$(SLVT_LEAK_PRICE) fanout=$(TILE_MAX_FANOUT),\
	  SYNTH_TOP=pdaf_tile SYNTH_OUT=$(@D) SYNTH_SDC=constraints/pdaf_tile.sdc SYNTH_MAX_FANOUT=$(TILE_MAX_FANOUT) \
	  SYNTH_SOURCES="$(TILE_RTL)" SYNTH_PARAMETERS="$(if $(NSHIFT),NSHIFT=$(NSHIFT))" SYNTH_BLACKBOXES= \
	  SYNTH_MACRO_LIBS= SYNTH_MACRO_LEFS= SYNTH_LEAK_PRICE=$(SLVT_LEAK_PRICE) \
	  $(call synthesize,$(TILE)/logs/synth.log),$(TILE)/logs/synth.log)

tile-floorplan: $(TILE)/1_floorplan.odb
$(TILE)/1_floorplan.odb: $(TILE_NETLIST) FORCE
	$(call when_changed,$<.hash $(FLOW_COMMON) flow/common/scan_swap.tcl flow/common/spares.tcl flow/pdaf_tile/setup.tcl flow/pdaf_tile/floorplan.tcl flow/pdaf_tile/power_grid.tcl constraints/pdaf_tile.sdc,,\
	  $(TILE_LAYOUT_ENV) FLOW_INPUT=$< FLOW_OUTPUT=$@ \
	  $(call layout,flow/pdaf_tile/floorplan.tcl,$(TILE)/logs/1_floorplan.log),$(TILE)/logs/1_floorplan.log)

tile-place-global: $(TILE)/2_1_place_global.odb
$(TILE)/2_1_place_global.odb: $(TILE)/1_floorplan.odb FORCE
	$(call when_changed,$<.hash $(FLOW_COMMON) flow/common/scan_stitch.tcl flow/pdaf_tile/setup.tcl flow/pdaf_tile/place_global.tcl constraints/pdaf_tile.sdc,,\
	  $(TILE_LAYOUT_ENV) FLOW_INPUT=$< FLOW_OUTPUT=$@ \
	  $(call layout,flow/pdaf_tile/place_global.tcl,$(TILE)/logs/2_1_place_global.log),$(TILE)/logs/2_1_place_global.log)

$(TILE)/2_2_place_repair.odb: $(TILE)/2_1_place_global.odb FORCE
	$(call when_changed,$<.hash $(FLOW_COMMON) flow/pdaf_tile/setup.tcl flow/pdaf_tile/place_repair.tcl constraints/pdaf_tile.sdc,,\
	  $(TILE_LAYOUT_ENV) FLOW_INPUT=$< FLOW_OUTPUT=$@ \
	  $(call layout,flow/pdaf_tile/place_repair.tcl,$(TILE)/logs/2_2_place_repair.log),$(TILE)/logs/2_2_place_repair.log)

tile-place: $(TILE)/2_3_place_detail.odb
$(TILE)/2_3_place_detail.odb: $(TILE)/2_2_place_repair.odb FORCE
	$(call when_changed,$<.hash $(FLOW_COMMON) flow/pdaf_tile/setup.tcl flow/pdaf_tile/place_detail.tcl constraints/pdaf_tile.sdc,,\
	  $(TILE_LAYOUT_ENV) FLOW_INPUT=$< FLOW_OUTPUT=$@ \
	  $(call layout,flow/pdaf_tile/place_detail.tcl,$(TILE)/logs/2_3_place_detail.log),$(TILE)/logs/2_3_place_detail.log)

tile-clock: $(TILE)/3_clock.odb
$(TILE)/3_clock.odb: $(TILE)/2_3_place_detail.odb FORCE
	$(call when_changed,$<.hash $(FLOW_COMMON) flow/pdaf_tile/setup.tcl flow/pdaf_tile/clock.tcl constraints/pdaf_tile.sdc,,\
	  $(TILE_LAYOUT_ENV) FLOW_CORNER="SS FF" FLOW_INPUT=$< FLOW_OUTPUT=$@ \
	  $(call layout,flow/pdaf_tile/clock.tcl,$(TILE)/logs/3_clock.log),$(TILE)/logs/3_clock.log)

# Views for the top, from the routed and filled tile: the abstract and
# one Liberty file a corner, each corner in a session of its own and from
# the SDC without the port driver
TILE_LEF := $(TILE)/views/pdaf_tile.lef
TILE_CORNERS := SS TT FF
TILE_LIBS := $(foreach corner,$(TILE_CORNERS),$(TILE)/views/pdaf_tile_$(corner).lib)
TILE_LIB_SS := $(TILE)/views/pdaf_tile_SS.lib

# TILE_VIEWS_EXTRACTION=openrcx, both grades', takes each corner's SPEF
# from OpenROAD's extraction of the final DEF, as sign-off extracts it
# (flow/pdaf_tile/extract.tcl), and writes the Liberty from that; empty
# takes the layout tool's own extraction.
TILE_VIEWS_EXTRACTION ?= openrcx
ifeq ($(TILE_VIEWS_EXTRACTION),openrcx)
TILE_VIEWS_RCX := flow/pdaf_tile/extract.tcl
TILE_VIEWS_RCX_SETTINGS = extraction=openrcx $(shell openroad -version 2>/dev/null | head -1)
else ifneq ($(TILE_VIEWS_EXTRACTION),)
$(error TILE_VIEWS_EXTRACTION is empty or openrcx, not $(TILE_VIEWS_EXTRACTION))
endif

tile-views: $(TILE_LIBS)
$(TILE_LIBS): $(TILE)/views/pdaf_tile_%.lib: $(TILE_FINAL) FORCE
	$(call when_changed,$<.hash $(FLOW_COMMON) flow/pdaf_tile/views.tcl constraints/pdaf_tile.sdc $(TILE_VIEWS_RCX),$*$(if $(TILE_VIEWS_RCX), $(TILE_VIEWS_RCX_SETTINGS)),\
	  $(if $(TILE_VIEWS_RCX),{ FLOW_DEF=$(basename $<).def FLOW_SPEF=$(basename $@).spef \
	    $(DEF_CHECK) -threads 1 $(TILE_VIEWS_RCX) > $(TILE)/logs/views_rcx_$*.log 2>&1 && \
	    grep '^extraction:' $(TILE)/logs/views_rcx_$*.log || { tail -20 $(TILE)/logs/views_rcx_$*.log; false; }; } &&) \
	  FLOW_BLOCK=pdaf_tile FLOW_SDC=constraints/pdaf_tile.sdc FLOW_CORNER=$* FLOW_MACRO_LEFS= FLOW_MACRO_LIBS= \
	  SDC_NO_DRIVER=1 FLOW_INPUT=$< FLOW_OUTPUT=$@ FLOW_LEF=$(if $(filter SS,$*),$(TILE_LEF)) \
	  VIEWS_SPEF=$(if $(TILE_VIEWS_RCX),$(basename $@).spef) \
	  $(call layout,flow/pdaf_tile/views.tcl,$(TILE)/logs/views_$*.log),$(TILE)/logs/views_$*.log)
$(TILE_LEF): $(TILE_LIB_SS)

# ---------------------------------------------------------------------------
# Top level
# ---------------------------------------------------------------------------

TOP := $(BUILD)/pdaf_top
TOP_NETLIST := $(TOP)/synth/pdaf_top.v
TOP_MACRO_LEFS := $(SRAM_LEFS) $(TILE_LEF)
TOP_MACRO_LIBS := $(SRAM_LIBS) $(TILE_LIB_SS)
TILE_BUDGET := $(TILE)/views/pdaf_tile_budget.tcl
TOP_LAYOUT_ENV := FLOW_BLOCK=pdaf_top FLOW_SDC=constraints/pdaf_top.sdc FLOW_CORNER=SS \
  FLOW_MACRO_LEFS="$(TOP_MACRO_LEFS)" FLOW_MACRO_LIBS="$(TOP_MACRO_LIBS)" SDC_TILE_BUDGET=$(TILE_BUDGET)

.PHONY: top-synth top-floorplan top-place-global top-place top-clock

top-synth: $(TOP_NETLIST)
$(TOP_NETLIST): $(TILE_LIB_SS) $(RTL_READY) FORCE
	$(call when_changed,$(TOP_RTL) $(TILE_LIB_SS).hash constraints/pdaf_top.sdc tools/synth.tcl,leak=$(SLVT_LEAK_PRICE),\
	  SYNTH_TOP=pdaf_top SYNTH_OUT=$(@D) SYNTH_SDC=constraints/pdaf_top.sdc \
	  SYNTH_SOURCES="$(TOP_RTL)" SYNTH_PARAMETERS= SYNTH_BLACKBOXES=pdaf_tile \
	  SYNTH_MACRO_LIBS="$(TOP_MACRO_LIBS)" SYNTH_MACRO_LEFS="$(TOP_MACRO_LEFS)" SYNTH_LEAK_PRICE=$(SLVT_LEAK_PRICE) \
	  $(call synthesize,$(TOP)/logs/synth.log),$(TOP)/logs/synth.log)

# The tile's insertion delay, which the top's constraints count its port
# budgets from in the flow
$(TILE_BUDGET): $(TILE_LIB_SS) FORCE
	$(call when_changed,$<.hash flow/pdaf_top/tile_budget.py,,\
	  $(PYTHON) flow/pdaf_top/tile_budget.py $< $@ > $(TOP)/logs/tile_budget.log 2>&1,$(TOP)/logs/tile_budget.log)

top-floorplan: $(TOP)/1_floorplan.odb
$(TOP)/1_floorplan.odb: $(TOP_NETLIST) $(TILE_BUDGET) FORCE
	$(call when_changed,$<.hash $(TILE_BUDGET).hash $(TOP_PIN_SHAPES) $(FLOW_COMMON) flow/pdaf_top/setup.tcl flow/pdaf_top/floorplan.tcl flow/pdaf_top/macros.tcl flow/pdaf_top/regions.tcl flow/pdaf_top/pins.tcl flow/common/scan_swap.tcl flow/pdaf_top/power_grid.tcl constraints/pdaf_top.sdc,,\
	  $(TOP_LAYOUT_ENV) FLOW_INPUT=$< FLOW_OUTPUT=$@ \
	  $(call layout,flow/pdaf_top/floorplan.tcl,$(TOP)/logs/1_floorplan.log),$(TOP)/logs/1_floorplan.log)

top-place-global: $(TOP)/2_1_place_global.odb
$(TOP)/2_1_place_global.odb: $(TOP)/1_floorplan.odb FORCE
	$(call when_changed,$<.hash $(FLOW_COMMON) flow/common/scan_stitch.tcl flow/common/spares.tcl flow/pdaf_top/setup.tcl flow/pdaf_top/place_global.tcl constraints/pdaf_top.sdc,,\
	  $(TOP_LAYOUT_ENV) FLOW_INPUT=$< FLOW_OUTPUT=$@ \
	  $(call layout,flow/pdaf_top/place_global.tcl,$(TOP)/logs/2_1_place_global.log),$(TOP)/logs/2_1_place_global.log)

$(TOP)/2_2_place_repair.odb: $(TOP)/2_1_place_global.odb FORCE
	$(call when_changed,$<.hash $(FLOW_COMMON) flow/pdaf_top/setup.tcl flow/pdaf_top/place_repair.tcl constraints/pdaf_top.sdc,,\
	  $(TOP_LAYOUT_ENV) FLOW_INPUT=$< FLOW_OUTPUT=$@ \
	  $(call layout,flow/pdaf_top/place_repair.tcl,$(TOP)/logs/2_2_place_repair.log),$(TOP)/logs/2_2_place_repair.log)

top-place: $(TOP)/2_3_place_detail.odb
$(TOP)/2_3_place_detail.odb: $(TOP)/2_2_place_repair.odb FORCE
	$(call when_changed,$<.hash $(FLOW_COMMON) flow/pdaf_top/setup.tcl flow/pdaf_top/place_detail.tcl constraints/pdaf_top.sdc,,\
	  $(TOP_LAYOUT_ENV) FLOW_INPUT=$< FLOW_OUTPUT=$@ \
	  $(call layout,flow/pdaf_top/place_detail.tcl,$(TOP)/logs/2_3_place_detail.log),$(TOP)/logs/2_3_place_detail.log)

top-clock: $(TOP)/3_clock.odb
$(TOP)/3_clock.odb: $(TOP)/2_3_place_detail.odb $(TILE)/views/pdaf_tile_FF.lib FORCE
	$(call when_changed,$<.hash $(TILE)/views/pdaf_tile_FF.lib.hash $(FLOW_COMMON) flow/pdaf_top/setup.tcl flow/pdaf_top/clock.tcl constraints/pdaf_top.sdc,skew=$(TOP_CLOCK_MAX_SKEW) delay=$(TOP_CLOCK_DELAY_BUFFERS),\
	  $(TOP_LAYOUT_ENV) FLOW_CORNER="SS FF" FLOW_INPUT=$< FLOW_OUTPUT=$@ \
	  $(call layout,flow/pdaf_top/clock.tcl,$(TOP)/logs/3_clock.log),$(TOP)/logs/3_clock.log)

# ---------------------------------------------------------------------------
# Checks of the placed design
# ---------------------------------------------------------------------------

# The DEF checks run in OpenROAD; the stage check needs timing, so it runs
# in the layout tool on the saved database
DEF_CHECK := openroad -no_splash -no_init -exit
quiet = grep -v '^\[INFO'
TILE_FANOUT_EXCLUDE := *reset* *rst_n*

.PHONY: checks check-tile check-top

checks: check-tile check-top

check-tile: $(TILE)/2_3_place_detail.odb
	@CHECK_DEF=$(TILE)/2_3_place_detail.def FANOUT_EXCLUDE="$(TILE_FANOUT_EXCLUDE)" $(DEF_CHECK) scripts/check_fanout.tcl | $(quiet)
	@CHECK_DEF=$(TILE)/2_3_place_detail.def $(DEF_CHECK) scripts/check_slvt.tcl | $(quiet)
	@CHECK_DEF=$(TILE)/1_floorplan.def UTILIZATION_MIN=57 UTILIZATION_MAX=59 $(DEF_CHECK) scripts/check_utilization.tcl | $(quiet)
	@CHECK_DEF=$(TILE)/2_3_place_detail.def CHECK_LEVEL=pdaf_tile $(DEF_CHECK) scripts/check_floorplan.tcl | $(quiet)

check-top: $(TOP)/2_3_place_detail.odb
	@$(TOP_LAYOUT_ENV) FLOW_INPUT=$(TOP)/2_1_place_global.odb FLOW_OUTPUT=$(TOP)/checks/stage.odb \
	  $(call layout_check,scripts/check_stage.tcl,$(TOP)/logs/check_stage.log) | grep -E '^(check|FAIL|note)'
	@CHECK_DEF=$(TOP)/2_3_place_detail.def CHECK_LEFS="$(TOP_MACRO_LEFS)" $(DEF_CHECK) scripts/check_slvt.tcl | $(quiet)
	@CHECK_DEF=$(TOP)/1_floorplan.def CHECK_LEFS="$(TOP_MACRO_LEFS)" UTILIZATION_MIN=51 UTILIZATION_MAX=53 $(DEF_CHECK) scripts/check_utilization.tcl | $(quiet)
	@CHECK_DEF=$(TOP)/2_3_place_detail.def CHECK_LEFS="$(TOP_MACRO_LEFS)" CHECK_LEVEL=pdaf_top $(DEF_CHECK) scripts/check_floorplan.tcl | $(quiet)

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

# The tile, the main partition, through global placement: constraints that
# match nothing, unconstrained endpoints, illegal macros and unconnected
# supply pins fail the stage check
KIT_LIBS := $(foreach vt,LVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_,INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib)) \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

.PHONY: ci ci-flow ci-equivalence ci-floorplan

# The repository's test command: sign-off's lock, design and bench checks
# of all four levels (each level's lock check also holds that its own
# configuration includes its locked limits), coverage and mutants of the
# one RTL on the 1.125 GHz levels, the model's self-test, the 1.125 GHz
# tile through global placement with its stage, floorplan and scan chain
# checks, the equivalence of that netlist
# with the RTL, the early sign-off of all four levels in both modes, the
# own checks' bad inputs and the SRAM pulse check failing on a gate held
# open in the synthesized top
CI_JOBS := 12
CI_OUT := $(BUILD)/ci

ci: ci-signoff ci-model ci-flow ci-equivalence ci-floorplan ci-early g1200-ci-early ci-cases pulse-case-synth
	@echo "ci: every step passed"

.PHONY: ci ci-signoff ci-model ci-cases ci-early
ci-signoff:
	signoff run signoff/pdaf_tile.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_OUT)/pdaf_tile
	signoff run signoff/pdaf_top.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_OUT)/pdaf_top
	signoff run signoff/pdaf_tile_1200.toml --only lock,design,bench -j $(CI_JOBS) --out $(CI_OUT)/pdaf_tile_1200
	signoff run signoff/pdaf_top_1200.toml --only lock,design,bench -j $(CI_JOBS) --out $(CI_OUT)/pdaf_top_1200

ci-model:
	$(PYTHON) model/check_model.py

# The early sign-off of both levels of the 1.125 GHz grade in both modes:
# the tile's layout after global placement and the top's synthesized
# netlist on the tile's views (g1200-ci-early does the same at 1.2 GHz)
ci-early: $(TILE)/2_1_place_global.odb $(TOP_NETLIST) $(TILE_LIBS)
	signoff run signoff/pdaf_tile.toml --early $(TILE)/2_1_place_global.def --out $(CI_OUT)/pdaf_tile_early
	signoff run signoff/pdaf_top.toml --early $(TOP_NETLIST) --out $(CI_OUT)/pdaf_top_early

# Sign-off of every level from the sources, both grades of the one RTL
# (the 1.2 GHz grade in flow/grade/grade.mk). Each tile's full run goes
# beside the top flows, then both tops' runs, then the own checks of both
# grades. Every run outside the release bars writes its figures to
# runs/signoff.csv. Every step runs, and the target fails if any failed.
SIGNOFF_TILE_JOBS := 4
SIGNOFF_TOP_JOBS := 6
SIGNOFF_FLAGS :=
# Sign-off refuses to write the record in a run under the release bars,
# which compares its figures with the record instead
SIGNOFF_RECORD = $(if $(filter --release,$(SIGNOFF_FLAGS)),,--record)

.PHONY: signoff release release-signoff
signoff:
	@status=0; started=$$(date +%s); echo "signoff: commit $$(git rev-parse --short HEAD), started $$(date -u '+%F %H:%M') UTC"; \
	mkdir -p $(BUILD)/logs; \
	$(MAKE) tile-handoff || status=1; \
	signoff run signoff/pdaf_tile.toml -j $(SIGNOFF_TILE_JOBS) $(SIGNOFF_RECORD) $(SIGNOFF_FLAGS) > $(BUILD)/logs/signoff_pdaf_tile.log 2>&1 & tile_run=$$!; \
	$(MAKE) g1200-tile-handoff || status=1; \
	signoff run signoff/pdaf_tile_1200.toml -j $(SIGNOFF_TILE_JOBS) $(SIGNOFF_RECORD) $(SIGNOFF_FLAGS) > $(BUILD)/logs/signoff_pdaf_tile_1200.log 2>&1 & tile_1200_run=$$!; \
	$(MAKE) top-views || status=1; \
	$(MAKE) g1200-top-views || status=1; \
	wait $$tile_run || status=1; \
	tail -40 $(BUILD)/logs/signoff_pdaf_tile.log; \
	signoff run signoff/pdaf_top.toml -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_RECORD) $(SIGNOFF_FLAGS) > $(BUILD)/logs/signoff_pdaf_top.log 2>&1 & top_run=$$!; \
	wait $$tile_1200_run || status=1; \
	tail -40 $(BUILD)/logs/signoff_pdaf_tile_1200.log; \
	signoff run signoff/pdaf_top_1200.toml -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_RECORD) $(SIGNOFF_FLAGS) || status=1; \
	wait $$top_run || status=1; \
	tail -40 $(BUILD)/logs/signoff_pdaf_top.log; \
	$(MAKE) base-own-checks || status=1; \
	$(MAKE) g1200-own-checks || status=1; \
	echo "signoff: $$(( ($$(date +%s) - started) / 60 )) minutes"; \
	echo "signoff: $$([ $$status = 0 ] && echo every step passed || echo a step failed, see above)"; \
	exit $$status

# Every own check of the 1.125 GHz grade, whichever fails
.PHONY: base-own-checks
base-own-checks:
	$(MAKE) -k own-checks

# Release: the sign-off above with every level under the release bars,
# which compare each level's figures with the committed runs/signoff.csv,
# then each grade's hand-off views, their consistency run and the pin map
# against each top's final DEF. One pass under the release bars takes the
# place of a second pass of all four levels (release-signoff), which would
# add some 60 minutes; the bars hold every check of the first pass and the
# record.
release:
	@status=0; \
	$(MAKE) signoff SIGNOFF_FLAGS=--release || status=1; \
	$(MAKE) handoff handoff-consistency handoff-cases HANDOFF_SPEF_pdaf_top=$(BUILD)/signoff/pdaf_top/parasitics || status=1; \
	$(MAKE) pin-map-check || status=1; \
	$(MAKE) g1200-handoff g1200-handoff-consistency g1200-handoff-cases || status=1; \
	$(MAKE) g1200-pin-map-check || status=1; \
	echo "release: $$([ $$status = 0 ] && echo every step passed || echo a step failed, see above)"; \
	exit $$status

# The four levels under the release bars: the two tiles side by side, then
# the two tops side by side (four runs at once outgrew the 47 GB of memory:
# each top's drc takes about 19 GB), each run waited for by its process id,
# since the job list of a command substitution is empty
release-signoff:
	@status=0; mkdir -p $(BUILD)/logs; \
	for group in "pdaf_tile pdaf_tile_1200" "pdaf_top pdaf_top_1200"; do \
	  runs=""; \
	  for level in $$group; do \
	    jobs=$$(case $$level in pdaf_tile*) echo $(SIGNOFF_TILE_JOBS);; *) echo $(SIGNOFF_TOP_JOBS);; esac); \
	    signoff run signoff/$$level.toml -j $$jobs --release --out $(BUILD)/release/$$level > $(BUILD)/logs/release_$$level.log 2>&1 & runs="$$runs $$!"; \
	  done; \
	  for run in $$runs; do wait $$run || status=1; done; \
	done; \
	for level in pdaf_tile pdaf_tile_1200 pdaf_top pdaf_top_1200; do tail -5 $(BUILD)/logs/release_$$level.log; done; \
	exit $$status

ci-cases: check-cases

# The tile through global placement: constraints that match nothing,
# unconstrained endpoints, illegal macros and unconnected supply pins fail
# the stage check.
ci-flow: $(TILE)/2_1_place_global.odb
	@$(TILE_LAYOUT_ENV) FLOW_INPUT=$< FLOW_OUTPUT=$(TILE)/checks/stage.odb \
	  $(call layout_check,scripts/check_stage.tcl,$(TILE)/logs/check_stage.log) | grep -E '^(check|FAIL|note)'

# The equivalence of the tile's netlist after global placement with the
# RTL; with register copies (TILE_MAX_FANOUT) in two jobs, through the
# synthesis netlist without them (tools/equivalence.sh)
TILE_EQUIVALENCE_ENV = EQ_SOURCES="$(TILE_RTL)" EQ_PARAMETERS="$(if $(NSHIFT),NSHIFT=$(NSHIFT))" EQ_STAGES=$(TILE)/synth/stages \
  EQ_COPIES=$(if $(TILE_MAX_FANOUT),$(TILE)/synth/hints/copies) \
  EQ_LIBS="$(KIT_LIBS)" EQ_SCAN_OUTPUTS="scan_core_out scan_ring_out"

ci-equivalence: $(TILE)/2_1_place_global.odb
	@$(TILE_EQUIVALENCE_ENV) \
	  $(call equivalence,$(TILE)/2_1_place_global.v,pdaf_tile,$(TILE)/equivalence,$(TILE)/logs/equivalence.log) \
	  || { tail -20 $(TILE)/logs/equivalence.log; exit 1; }
	@grep -E '^equivalence:|Verdict' $(TILE)/logs/equivalence.log

ci-floorplan: $(TILE)/2_1_place_global.odb
	@CHECK_DEF=$(TILE)/2_1_place_global.def CHECK_LEVEL=pdaf_tile $(DEF_CHECK) scripts/check_floorplan.tcl | $(quiet)
	@CHECK_DEF=$(TILE)/2_1_place_global.def CHECK_SPARES=$(TILE)/spare_groups.txt $(DEF_CHECK) scripts/check_spares.tcl | $(quiet)

# ---------------------------------------------------------------------------
# Each own check shown to fail on a bad input
# ---------------------------------------------------------------------------

# $(call expect_fail,NAME,COMMAND,TEXT): COMMAND must fail and print TEXT
define expect_fail
@mkdir -p $(BUILD)/cases
@if $(2) > $(BUILD)/cases/$(1).log 2>&1; then \
  echo "check cases: $(1) passed its bad input"; exit 1; \
elif grep -q '$(3)' $(BUILD)/cases/$(1).log; then \
  echo "check cases: $(1) failed as it must: $$(grep -m1 '$(3)' $(BUILD)/cases/$(1).log)"; \
else \
  echo "check cases: $(1) failed for another reason, see $(BUILD)/cases/$(1).log"; exit 1; \
fi
endef

CASES := tests/cases/checks

.PHONY: check-cases
check-cases: $(TILE)/2_1_place_global.odb $(TOP)/2_1_place_global.odb
	$(call expect_fail,fanout,CHECK_DEF=$(CASES)/flop_drives_17.def $(DEF_CHECK) scripts/check_fanout.tcl,drive more than 16 sinks)
	$(call expect_fail,slvt,CHECK_DEF=$(CASES)/flop_drives_17.def $(DEF_CHECK) scripts/check_slvt.tcl,FAIL. SLVT)
	$(call expect_fail,utilization,CHECK_DEF=$(CASES)/flop_drives_17.def UTILIZATION_MIN=57 UTILIZATION_MAX=59 $(DEF_CHECK) scripts/check_utilization.tcl,FAIL. [0-9.]*%. not within)
	$(call expect_fail,floorplan,CHECK_DEF=$(CASES)/pin_off_spine_edge.def CHECK_LEVEL=pdaf_tile $(DEF_CHECK) scripts/check_floorplan.tcl,FAIL  every signal pin on the north)
	$(call expect_fail,floorplan_chain,CHECK_DEF=$(CASES)/scan_chain_cut.def CHECK_LEVEL=pdaf_tile $(DEF_CHECK) scripts/check_floorplan.tcl,FAIL  scan_core_in.1. to scan_core_out.1.)
	@mkdir -p $(BUILD)/cases && CHECK_DEF=$(TILE)/2_1_place_global.def CASE_DEF=$(BUILD)/cases/spare_group_removed.def \
	  $(DEF_CHECK) $(CASES)/remove_spare_group.tcl > $(BUILD)/cases/remove_spare_group.log 2>&1
	$(call expect_fail,spares,CHECK_DEF=$(BUILD)/cases/spare_group_removed.def CHECK_SPARES=$(TILE)/spare_groups.txt \
	  $(DEF_CHECK) scripts/check_spares.tcl,FAIL  .* spare_g007 lacks 13 of 13)
	$(call expect_fail,equivalence_copies,{ $(PYTHON) scripts/cross_copy_inputs.py $(TILE)/2_1_place_global.v $(BUILD)/cases/crossed_copies.v \
	  'u_datapath.offset_load[0]_copy1$$_DFF_P_' 'u_datapath.confidence_load[0]_copy1$$_DFF_P_' && $(TILE_EQUIVALENCE_ENV) \
	  tools/equivalence.sh $(BUILD)/cases/crossed_copies.v pdaf_tile $(BUILD)/cases/equivalence_copies; },Verdict: NOT-EQUIVALENT)
	$(call expect_fail,stage,$(TILE_LAYOUT_ENV) FLOW_SDC=$(CASES)/unmatched_constraint.sdc FLOW_INPUT=$< FLOW_OUTPUT=$(BUILD)/cases/stage.odb $(LAYOUT_TOOL) -exit scripts/check_stage.tcl,constraint matches nothing)
	$(call expect_fail,stage_unconstrained,$(TILE_LAYOUT_ENV) FLOW_SDC=$(CASES)/unconstrained_output.sdc FLOW_INPUT=$< FLOW_OUTPUT=$(BUILD)/cases/stage.odb $(LAYOUT_TOOL) -exit scripts/check_stage.tcl,est_valid)
	@$(TOP_LAYOUT_ENV) FLOW_INPUT=$(TOP)/2_1_place_global.odb FLOW_OUTPUT=$(BUILD)/cases/broken.odb \
	  $(LAYOUT_TOOL) -exit $(CASES)/break_layout.tcl > $(BUILD)/cases/break_layout.log 2>&1
	$(call expect_fail,stage_macro,$(TOP_LAYOUT_ENV) FLOW_INPUT=$(BUILD)/cases/broken.odb FLOW_OUTPUT=$(BUILD)/cases/stage.odb $(LAYOUT_TOOL) -exit scripts/check_stage.tcl,FAIL: macros .* overlap)
	$(call expect_fail,floorplan_fence,CHECK_DEF=$(BUILD)/cases/broken.def CHECK_LEFS="$(TOP_MACRO_LEFS)" CHECK_LEVEL=pdaf_top $(DEF_CHECK) scripts/check_floorplan.tcl,FAIL  tile 0:)
	$(call expect_fail,stage_supply,$(TOP_LAYOUT_ENV) FLOW_INPUT=$(BUILD)/cases/broken.odb FLOW_OUTPUT=$(BUILD)/cases/stage.odb $(LAYOUT_TOOL) -exit scripts/check_stage.tcl,FAIL: supply pin .* is unconnected)

