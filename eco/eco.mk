# Release 1.6: a change in metal alone on release 1.5's routed tops, at
# both grades: a word of a malformed group carries output confidence 0
#
# The Makefile reads this file after all its own sections and flow/, so
# rules here may name their variables. The project's rtl/ and model/ keep release 1.5's function, from which make
# builds the four base levels as released. eco-src applies
# eco/malformed_confidence.patch to a copy of both (build/eco/src, one copy
# for both grades, which designs/pdaf_top_eco.json and
# designs/pdaf_top_1200_eco.json name); the changed tops are built in
# $(BUILD)/eco, so make g1200-eco-TARGET builds the 1.2 GHz grade's.

ECO := $(BUILD)/eco
ECO_SRC := build/eco/src
ECO_PATCH := eco/malformed_confidence.patch
ECO_SOURCES := $(ECO_SRC)/sources.txt
ECO_ORIGINALS = $(sort $(wildcard rtl/*.sv rtl/macros/*.sv model/*.py))
ECO_TOP := $(ECO)/pdaf_top
ECO_TOP_RTL = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(call json_files,design.json))

.PHONY: eco-src eco-synth

# The copy of rtl/ and model/ with the patch applied (eco/make_src.sh),
# one for both grades, so its hash leaves out the grade's settings
eco-src: $(ECO_SOURCES)
$(ECO_SOURCES): private GRADE_SETTINGS :=
$(ECO_SOURCES): FORCE
	@mkdir -p build/eco/logs
	$(call when_changed,$(ECO_ORIGINALS) $(ECO_PATCH) eco/make_src.sh,,\
	  eco/make_src.sh $(ECO_SRC) $(ECO_PATCH) > build/eco/logs/src.log 2>&1,build/eco/logs/src.log)

# The changed RTL synthesised again with release 1.5's settings (the top's
# rule in the Makefile, on the grade's released tile views): the reference
# netlist that equiv proves each changed top against, and that the patch
# is derived from
ECO_SYNTH := $(ECO_TOP)/synth/pdaf_top.v
eco-synth: $(ECO_SYNTH)
$(ECO_SYNTH): private THREADS := $(TOP_THREADS)
$(ECO_SYNTH): $(ECO_SOURCES) $(TILE_LIB_SS) FORCE
	$(call when_changed,$(ECO_SOURCES) $(TILE_LIB_SS).hash constraints/pdaf_top.sdc tools/synth.tcl,leak=$(SLVT_LEAK_PRICE),\
	  SYNTH_TOP=pdaf_top SYNTH_OUT=$(@D) SYNTH_SDC=constraints/pdaf_top.sdc \
	  SYNTH_SOURCES="$(ECO_TOP_RTL)" SYNTH_PARAMETERS= SYNTH_BLACKBOXES=pdaf_tile \
	  SYNTH_MACRO_LIBS="$(TOP_MACRO_LIBS)" SYNTH_MACRO_LEFS="$(TOP_MACRO_LEFS)" SYNTH_LEAK_PRICE=$(SLVT_LEAK_PRICE) \
	  $(call synthesize,$(ECO_TOP)/logs/synth.log),$(ECO_TOP)/logs/synth.log)

# The logic difference: the registers whose next state differs between the
# released and the reference netlists, and the patch of eco/confidence_patch.txt
# checked against the reference and resolved to the released netlist's
# instances and pins (eco/derive_patch.py)
ECO_PATCH_RESOLVED := $(ECO_TOP)/patch.txt
ECO_DERIVE_LIBS = $(foreach group,INVBUF_RVT_SS_nldm_220122 SIMPLE_RVT_SS_nldm_211120 AO_RVT_SS_nldm_211120 OA_RVT_SS_nldm_211120,\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group).lib.gz) $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  $(SRAM_LIBS) $(TILE_LIB_SS)

.PHONY: eco-patch eco-top eco-top-gds eco-top-views

eco-patch: $(ECO_PATCH_RESOLVED)
$(ECO_PATCH_RESOLVED): $(ECO_SYNTH) $(TOP_NETLIST) FORCE
	$(call when_changed,$(ECO_SYNTH).hash $(TOP_NETLIST).hash eco/confidence_patch.txt eco/derive_patch.py,,\
	  $(PYTHON) eco/derive_patch.py $(TOP_NETLIST) $(ECO_SYNTH) eco/confidence_patch.txt $@ $(ECO_TOP)/difference.txt \
	    $(ECO_DERIVE_LIBS) > $(ECO_TOP)/logs/patch.log 2>&1,$(ECO_TOP)/logs/patch.log)

# The change on a copy of release 1.5's routed top: the start must have
# release 1.5's recorded SHA-256 (eco/check_start.sh), then
# eco/top_confidence.tcl maps the patch onto spare cells, routes the
# touched nets alone and writes the changed top with the list of used
# spare cells and the changed paths' slack before and after
ECO_START_SUMS := eco/release_1.5.sha256
ECO_START := $(TOP_DIR)/5_final.odb
ECO_FINAL := $(ECO_TOP)/5_final.odb
ECO_SPARE_USED := $(ECO_TOP)/spare_used.txt
# The router's seeds, tried in turn until one holds every other net's wiring
ECO_ROUTE_SEEDS := 0 1 2 3 4
# The malformed bit's eight new loads go behind a spare buffer at 1.125 GHz,
# where its released driver alone gave 0.342 ns of slew against 0.32 ns in
# sign-off; the 1.2 GHz top's layout gave 0.285 ns without one
ECO_BUFFER_SHARED = $(if $(SDC_CORE_PERIOD),0,1)
# The spare buffers tried in turn at each seed, the nearest free one
# first: on the 1.125 GHz top the buffers of the four nearest groups each
# moved another net's wiring at every seed (an SRAM output net's jog on M6
# beside spare_g083 for three of them), and the fifth, spare_g015, held
# every net at seed 0
ECO_BUFFER_CHOICES = $(if $(filter 1,$(ECO_BUFFER_SHARED)),0 1 2 3 4 5,0)

eco-top: $(ECO_FINAL)
$(ECO_FINAL): private THREADS := $(TOP_THREADS)
$(ECO_FINAL): $(ECO_START) $(ECO_PATCH_RESOLVED) FORCE
	$(call when_changed,$<.hash $(ECO_PATCH_RESOLVED).hash $(ECO_START_SUMS) eco/check_start.sh $(TOP_ROUTE_SCRIPTS) tools/edit_steps.tcl flow/common/spares.tcl eco/top_confidence.tcl,seeds=$(ECO_ROUTE_SEEDS) buffer=$(ECO_BUFFER_SHARED) choices=$(ECO_BUFFER_CHOICES),\
	  eco/check_start.sh $(TOP_DIR)/5_final.def $(patsubst build/%,%,$(TOP_DIR)/5_final.def) $(ECO_START_SUMS) > $(ECO_TOP)/logs/5_final.log 2>&1 && \
	  for seed in $(ECO_ROUTE_SEEDS); do \
	    for choice in $(ECO_BUFFER_CHOICES); do \
	      $(TOP_ROUTED_ENV) FLOW_INPUT=$< FLOW_OUTPUT=$@ ECO_PATCH=$(ECO_PATCH_RESOLVED) ECO_ROUTE_SEED=$$seed \
	      ECO_BUFFER_SHARED=$(ECO_BUFFER_SHARED) ECO_BUFFER_CHOICE=$$choice \
	      ECO_SPARE_PLAN=$(TOP_DIR)/spare_groups.txt ECO_SPARE_USED=$(ECO_SPARE_USED) \
	      $(LAYOUT_TOOL) -exit eco/top_confidence.tcl >> $(ECO_TOP)/logs/5_final.log 2>&1; result=$$?; \
	      [ $$result = 3 ] || break 2; \
	    done; \
	  done; [ $$result = 0 ] && test -s $@,$(ECO_TOP)/logs/5_final.log)

# GDS of the changed top, streamed as the released top's with the grade's
# released tile
ECO_GDS := $(ECO_TOP)/5_final.gds

eco-top-gds: $(ECO_GDS)
$(ECO_GDS): $(ECO_FINAL) $(TOP_TILE_GDS) FORCE
	$(call when_changed,$<.hash $(TOP_TILE_GDS).hash flow/pdaf_top/stream.py,,\
	  $(PYTHON_EXE) flow/pdaf_top/stream.py $(PLATFORM_DIR)/KLayout/asap7.lyt $(ECO_TOP)/5_final.def pdaf_top $@ 'fake.*' \
	    $(TOP_TECH_LEFS) $(TOP_MACRO_LEFS) -- $(TOP_CELL_GDS) $(TOP_TILE_GDS) > $(ECO_TOP)/logs/5_gds.log 2>&1,$(ECO_TOP)/logs/5_gds.log)

# Hand-off views of the changed top, written as the released top's: each
# corner in a session of its own, the SPEF from OpenROAD's extraction
ECO_VIEWS := $(ECO_TOP)/final
ECO_VIEW_LIBS := $(foreach corner,$(TOP_VIEW_CORNERS),$(ECO_VIEWS)/pdaf_top_$(corner).lib)

eco-top-views: $(ECO_VIEW_LIBS) $(ECO_GDS)
	@cp $(ECO_GDS) $(ECO_VIEWS)/pdaf_top.gds
	@cp constraints/pdaf_top.sdc $(ECO_VIEWS)/pdaf_top.sdc
	@ls $(ECO_VIEWS)
$(ECO_VIEW_LIBS): private THREADS := $(TOP_THREADS)
$(ECO_VIEW_LIBS): $(ECO_VIEWS)/pdaf_top_%.lib: $(ECO_FINAL) FORCE
	$(call when_changed,$<.hash $(FLOW_COMMON) flow/pdaf_top/setup.tcl tools/layout_steps.tcl flow/pdaf_top/views.tcl constraints/pdaf_top.sdc $(TILE_VIEWS_RCX),$* $(TILE_VIEWS_RCX_SETTINGS),\
	  { mkdir -p $(ECO_VIEWS) && FLOW_DEF=$(basename $<).def FLOW_SPEF=$(basename $@).spef FLOW_MACRO_LEFS="$(TOP_MACRO_LEFS)" \
	    $(DEF_CHECK) -threads 1 $(TILE_VIEWS_RCX) > $(ECO_TOP)/logs/views_rcx_$*.log 2>&1 && \
	    grep '^extraction:' $(ECO_TOP)/logs/views_rcx_$*.log || { tail -20 $(ECO_TOP)/logs/views_rcx_$*.log; false; }; } && \
	  $(TOP_LAYOUT_ENV) FLOW_CORNER=$* SDC_NO_DRIVER=1 FLOW_INPUT=$< FLOW_OUTPUT=$@ \
	  VIEWS_SPEF=$(basename $@).spef FLOW_LEF=$(if $(filter SS,$*),$(ECO_VIEWS)/pdaf_top.lef) \
	  $(call layout,flow/pdaf_top/views.tcl,$(ECO_TOP)/logs/views_$*.log),$(ECO_TOP)/logs/views_$*.log)

# ---------------------------------------------------------------------------
# Checks of the changed tops
# ---------------------------------------------------------------------------

# The grade's sign-off names: the changed top and the released tile
ECO_LEVEL = $(if $(SDC_CORE_PERIOD),pdaf_top_1200_eco,pdaf_top_eco)
ECO_TILE_LEVEL = $(if $(SDC_CORE_PERIOD),pdaf_tile_1200,pdaf_tile)
ECO_SIGNOFF = build/signoff/$(ECO_LEVEL)

# Every own check on the changed top: its sign-off run's netlist and
# parasitics with the released tile's, the changed RTL and reference
# netlist, the routed change before fill and the final layout with its
# used spare cells; the released top's stitch and plan of groups hold
.PHONY: eco-own-checks eco-handoff eco-handoff-consistency eco-handoff-cases eco-pin-map-check eco-picture
eco-own-checks:
	@for file in $(ECO_SIGNOFF)/layout/final.v $(foreach corner,$(OWN_CORNERS),$(ECO_SIGNOFF)/parasitics/$(corner).spef); do \
	  test -s $$file || { echo "own checks: FAIL, $$file missing: run sign-off on $(ECO_LEVEL) first"; exit 1; }; done
	$(MAKE) -k own-checks OWN=$(ECO)/own_checks OWN_SIGNOFF_pdaf_top=$(ECO_SIGNOFF) \
	  OWN_SIGNOFF_pdaf_tile=build/signoff/$(ECO_TILE_LEVEL) OWN_TILE_CONFIG=signoff/$(ECO_TILE_LEVEL).toml \
	  TOP_RTL="$(ECO_TOP_RTL)" OWN_TOP_SYNTH=$(ECO_SYNTH) OWN_TOP_ROUTED=$(ECO_TOP)/4_4_change.def \
	  OWN_TOP_FINAL=$(ECO_TOP)/5_final.def OWN_TOP_SPARES_USED=$(ECO_SPARE_USED)

# Hand-off of the changed top with the grade's released tile
ECO_HANDOFF_FLAGS = HANDOFF=$(ECO)/handoff HANDOFF_DIR_pdaf_top=$(ECO_TOP) HANDOFF_VIEWS_pdaf_top=$(ECO_VIEWS) \
  HANDOFF_SIGNOFF_TOP=$(ECO_SIGNOFF)/report.json HANDOFF_SPEF_pdaf_top=$(ECO_SIGNOFF)/parasitics \
  HANDOFF_SIGNOFF_TILE=build/signoff/$(ECO_TILE_LEVEL)/report.json HANDOFF_CASES_WORK=$(ECO)/cases
eco-handoff eco-handoff-consistency eco-handoff-cases: eco-%:
	$(MAKE) $(ECO_HANDOFF_FLAGS) $*

# The changed top keeps release 1.2's pin map
eco-pin-map-check:
	$(MAKE) pin-map-check PIN_MAP_DEF=$(ECO_TOP)/5_final.def

# Pictures of the routed change, drawn without fill: the whole top, and
# the area of the patch's nets with those nets highlighted
eco-picture: $(ECO_FINAL)
	@PLATFORM_DIR=$(PLATFORM_DIR) FLOW_MACRO_LEFS="$(TOP_MACRO_LEFS)" FLOW_INPUT=$(ECO_TOP)/4_4_change.def \
	  FLOW_OUTPUT=runs/top_layout_eco$(PICTURE_SUFFIX).png FLOW_DETAIL=runs/top_change_eco$(PICTURE_SUFFIX).png \
	  ECO_PATCH_NETS=$(ECO_TOP)/patch_nets.txt QT_QPA_PLATFORM=offscreen openroad -no_splash -exit eco/picture.tcl 2>&1 | grep '^picture:\|Error'

# ---------------------------------------------------------------------------
# The change's own checks shown to fail on bad inputs
# ---------------------------------------------------------------------------

ECO_CHECK_CASES := $(BUILD)/cases/eco

.PHONY: eco-derive-cases eco-start-cases

# A patch that takes bit 3's confidence from bit 4's register must differ
# from the reference
eco-derive-cases: $(ECO_SYNTH) $(TOP_NETLIST)
	@mkdir -p $(ECO_CHECK_CASES)
	@sed '/^eco_confidence_3 /s/final_confidence\[3\]/final_confidence[4]/' eco/confidence_patch.txt > $(ECO_CHECK_CASES)/crossed_patch.txt
	$(call expect_fail,eco_derive_crossed,$(PYTHON) eco/derive_patch.py $(TOP_NETLIST) $(ECO_SYNTH) $(ECO_CHECK_CASES)/crossed_patch.txt \
	  $(ECO_CHECK_CASES)/crossed_resolved.txt $(ECO_CHECK_CASES)/crossed_difference.txt $(ECO_DERIVE_LIBS),FAIL. the patched netlist differs)

# The stage must stop on a start whose SHA-256 is not release 1.5's: once
# on a copy of the start with one byte changed, once in the stage's own
# rule with a recorded sum that the start does not have
eco-start-cases: $(ECO_START)
	@mkdir -p $(ECO_CHECK_CASES)
	@cp $(TOP_DIR)/5_final.def $(ECO_CHECK_CASES)/start_changed.def
	@printf '#' | dd of=$(ECO_CHECK_CASES)/start_changed.def bs=1 seek=200 conv=notrunc status=none
	$(call expect_fail,eco_start_changed,eco/check_start.sh $(ECO_CHECK_CASES)/start_changed.def $(patsubst build/%,%,$(TOP_DIR)/5_final.def) $(ECO_START_SUMS),start: FAIL)
	@sed 's/^[0-9a-f]\{8\}/00000000/' $(ECO_START_SUMS) > $(ECO_CHECK_CASES)/other_sums.txt
	$(call expect_fail,eco_start_stage,$(MAKE) --no-print-directory $(ECO_CHECK_CASES)/stage/5_final.odb ECO_TOP=$(ECO_CHECK_CASES)/stage ECO_START_SUMS=$(ECO_CHECK_CASES)/other_sums.txt,start: FAIL)
	@rm -f $(ECO_CHECK_CASES)/start_changed.def

# The wiring that the change moved, net by net and layer by layer, against
# release 1.5's final DEF (eco/wire_diff.py); components, pins and the
# supply grid must be equal
.PHONY: eco-wires
eco-wires: $(ECO_FINAL)
	@$(PYTHON) eco/wire_diff.py $(TOP_DIR)/5_final.def $(ECO_TOP)/5_final.def $(ECO_TOP)/wires.txt

# Every check of the change that make signoff runs for one grade: the own
# checks on the changed top, the wiring changed, the spare cell check's,
# the logic difference's and the stage's cases
.PHONY: eco-checks
eco-checks:
	@status=0; \
	$(MAKE) eco-own-checks || status=1; \
	$(MAKE) eco-wires || status=1; \
	$(MAKE) eco-paths || status=1; \
	$(MAKE) eco-spare-cases || status=1; \
	$(MAKE) eco-derive-cases || status=1; \
	$(MAKE) eco-start-cases || status=1; \
	exit $$status

# The changed paths in sign-off's timing of release 1.5's top and of the
# changed top (eco/path_slacks.py), after both sign-off runs
ECO_BASE_SIGNOFF = build/signoff/$(patsubst %_eco,%,$(ECO_LEVEL))
.PHONY: eco-paths
eco-paths:
	@$(PYTHON) eco/path_slacks.py $(ECO_TOP)/5_final_paths.txt $(ECO_BASE_SIGNOFF) $(ECO_SIGNOFF) $(ECO_TOP)/paths_signoff.txt
