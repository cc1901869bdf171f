# Release 1.2: functional ECO of the tile on the routed layout of release 1.1
#
# Read ahead of the Makefile's own sections and of flow/, so prerequisites
# and := values name their files here; recipes may use any variable.
# Since release 1.3 the sources hold release 1.2's RTL, model, cases and
# the locked benches, and the ECO's sign-off reads them there. The
# released tile and top that the ECO starts from are built from release
# 1.1's RTL, which eco-src makes by reversing eco/rtl.patch in a copy of
# rtl/ ($(BUILD)/eco/src/rtl; the Makefile's RTL_DIR).

ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_PATCH := eco/rtl.patch
ECO_SOURCES := $(ECO_SRC)/sources.txt
ECO_ORIGINALS = $(sort $(wildcard rtl/*.sv rtl/macros/*.sv))

.PHONY: eco-src

# The copy of rtl with the patch reversed (eco/make_src.sh)
eco-src: $(ECO_SOURCES)
$(ECO_SOURCES): FORCE
	$(call when_changed,$(ECO_ORIGINALS) $(ECO_PATCH) eco/make_src.sh,,\
	  eco/make_src.sh $(ECO_SRC) $(ECO_PATCH) > $(ECO)/logs/src.log 2>&1,$(ECO)/logs/src.log)

# ---------------------------------------------------------------------------
# Changed tile
# ---------------------------------------------------------------------------

ECO_TILE := $(ECO)/pdaf_tile
ECO_TILE_RTL = $(call json_files,designs/pdaf_tile_eco.json)

.PHONY: eco-tile-synth

# The changed RTL, the sources' own, synthesised again as release 1.1's
# was: equiv proves the ECO's netlist against it
eco-tile-synth: $(ECO_TILE)/synth/pdaf_tile.v
$(ECO_TILE)/synth/pdaf_tile.v: FORCE
	$(call when_changed,$(ECO_TILE_RTL) constraints/pdaf_tile.sdc tools/synth.tcl,$(TILE_SETTINGS) leak=$(SLVT_LEAK_PRICE),\
	  SYNTH_TOP=pdaf_tile SYNTH_OUT=$(@D) SYNTH_SDC=constraints/pdaf_tile.sdc \
	  SYNTH_SOURCES="$(ECO_TILE_RTL)" SYNTH_PARAMETERS="$(if $(NSHIFT),NSHIFT=$(NSHIFT))" SYNTH_BLACKBOXES= \
	  SYNTH_MACRO_LIBS= SYNTH_MACRO_LEFS= SYNTH_LEAK_PRICE=$(SLVT_LEAK_PRICE) \
	  $(call synthesize,$(ECO_TILE)/logs/synth.log),$(ECO_TILE)/logs/synth.log)

# The ECO on the released tile's final database: the new gate is placed in
# a gap beside its loads with every start cell held, its nets are routed
# incrementally and the changed paths timed, then the rows are filled again
ECO_BASE_TILE := $(BUILD)/pdaf_tile/5_final.odb
ECO_TILE_FINAL := $(ECO_TILE)/5_final.odb
ECO_TILE_GDS := $(ECO_TILE)/5_final.gds
ECO_TILE_UNFILLED := $(ECO_TILE)/4_4_confidence.odb

.PHONY: eco-tile eco-tile-gds eco-tile-views eco-tile-handoff

eco-tile: $(ECO_TILE_FINAL)
$(ECO_TILE_FINAL): private THREADS := 4
$(ECO_TILE_FINAL): $(ECO_BASE_TILE) FORCE
	$(call when_changed,$<.hash $(FLOW_COMMON) flow/pdaf_tile/setup.tcl flow/pdaf_tile/report.tcl tools/layout_steps.tcl tools/eco_steps.tcl eco/tile_confidence.tcl constraints/pdaf_tile.sdc,,\
	  $(TILE_ROUTED_ENV) FLOW_INPUT=$< FLOW_OUTPUT=$@ ECO_UNFILLED=$(ECO_TILE_UNFILLED) \
	  $(call layout,eco/tile_confidence.tcl,$(ECO_TILE)/logs/5_final.log),$(ECO_TILE)/logs/5_final.log)

eco-tile-gds: $(ECO_TILE_GDS)
$(ECO_TILE_GDS): $(ECO_TILE_FINAL) FORCE
	$(call when_changed,$<.hash flow/pdaf_tile/stream.py,,\
	  $(PYTHON_EXE) flow/pdaf_tile/stream.py $(PLATFORM_DIR)/KLayout/asap7.lyt $(ECO_TILE)/5_final.def pdaf_tile $@ \
	    $(TILE_LEFS) -- $(TILE_CELL_GDS) > $(ECO_TILE)/logs/5_gds.log 2>&1,$(ECO_TILE)/logs/5_gds.log)

# Views for the top and the hand-off, each corner in a session of its own,
# as the released tile's
ECO_TILE_LEF := $(ECO_TILE)/views/pdaf_tile.lef
ECO_TILE_LIBS := $(foreach corner,SS TT FF,$(ECO_TILE)/views/pdaf_tile_$(corner).lib)

eco-tile-views: $(ECO_TILE_LIBS)
$(ECO_TILE_LIBS): $(ECO_TILE)/views/pdaf_tile_%.lib: $(ECO_TILE_FINAL) FORCE
	$(call when_changed,$<.hash $(FLOW_COMMON) flow/pdaf_tile/views.tcl constraints/pdaf_tile.sdc,$*,\
	  FLOW_BLOCK=pdaf_tile FLOW_SDC=constraints/pdaf_tile.sdc FLOW_CORNER=$* FLOW_MACRO_LEFS= FLOW_MACRO_LIBS= \
	  SDC_NO_DRIVER=1 FLOW_INPUT=$< FLOW_OUTPUT=$@ FLOW_LEF=$(if $(filter SS,$*),$(ECO_TILE_LEF)) \
	  $(call layout,flow/pdaf_tile/views.tcl,$(ECO_TILE)/logs/views_$*.log),$(ECO_TILE)/logs/views_$*.log)
$(ECO_TILE_LEF): $(ECO_TILE)/views/pdaf_tile_SS.lib

eco-tile-handoff: $(ECO_TILE_LIBS) $(ECO_TILE_GDS) $(ECO_TILE)/synth/pdaf_tile.v
	@cp $(ECO_TILE)/5_final.v $(ECO_TILE)/views/pdaf_tile.v
	@cp constraints/pdaf_tile.sdc $(ECO_TILE)/views/pdaf_tile.sdc
	@ls $(ECO_TILE)/views

# ---------------------------------------------------------------------------
# Top with the changed tile
# ---------------------------------------------------------------------------

# The top's netlist and layout stay as released. A stage reads its final
# database on the changed tile's views and saves it as the top of release
# 1.2, whose [frozen] table compares it with the released one; its GDS is
# streamed again with the changed tile's, and its views are written again
# on the changed tile's, each corner in a session of its own
ECO_TOP := $(ECO)/pdaf_top
ECO_TOP_FINAL := $(ECO_TOP)/5_final.odb
ECO_TOP_GDS := $(ECO_TOP)/5_final.gds
ECO_TOP_LEFS = $(SRAM_LEFS) $(ECO_TILE_LEF)
ECO_TOP_LIBS = $(SRAM_LIBS) $(ECO_TILE)/views/pdaf_tile_SS.lib
ECO_TOP_ENV = FLOW_BLOCK=pdaf_top FLOW_SDC=constraints/pdaf_top.sdc FLOW_MACRO_LEFS="$(ECO_TOP_LEFS)" \
  FLOW_MACRO_LIBS="$(ECO_TOP_LIBS)" SDC_TILE_BUDGET=$(BUILD)/pdaf_tile/views/pdaf_tile_budget.tcl
ECO_TOP_VIEWS := $(foreach corner,SS TT FF,$(ECO_TOP)/final/pdaf_top_$(corner).lib)

.PHONY: eco-top eco-top-gds eco-top-handoff

eco-top: $(ECO_TOP_FINAL)
$(ECO_TOP_FINAL): private THREADS := 6
$(ECO_TOP_FINAL): $(BUILD)/pdaf_top/5_final.odb $(ECO_TILE)/views/pdaf_tile_SS.lib $(ECO_TILE)/views/pdaf_tile_FF.lib FORCE
	@mkdir -p $(ECO_TOP)/logs
	$(call when_changed,$<.hash $(ECO_TILE)/views/pdaf_tile_SS.lib.hash $(ECO_TILE)/views/pdaf_tile_FF.lib.hash $(FLOW_COMMON) flow/pdaf_top/setup.tcl flow/pdaf_top/report.tcl tools/layout_steps.tcl eco/top_relink.tcl constraints/pdaf_top.sdc,,\
	  $(ECO_TOP_ENV) FLOW_CORNER="SS FF" FLOW_INPUT=$< FLOW_OUTPUT=$@ \
	  $(call layout,eco/top_relink.tcl,$(ECO_TOP)/logs/5_final.log),$(ECO_TOP)/logs/5_final.log)

eco-top-gds: $(ECO_TOP_GDS)
$(ECO_TOP_GDS): $(ECO_TOP_FINAL) $(ECO_TILE_GDS) FORCE
	$(call when_changed,$<.hash $(ECO_TILE_GDS).hash flow/pdaf_top/stream.py,,\
	  $(PYTHON_EXE) flow/pdaf_top/stream.py $(PLATFORM_DIR)/KLayout/asap7.lyt $(ECO_TOP)/5_final.def pdaf_top $@ 'fake.*' \
	    $(TOP_TECH_LEFS) $(ECO_TOP_LEFS) -- $(TOP_CELL_GDS) $(ECO_TILE_GDS) > $(ECO_TOP)/logs/5_gds.log 2>&1,$(ECO_TOP)/logs/5_gds.log)

$(ECO_TOP_VIEWS): private THREADS := 6
$(ECO_TOP_VIEWS): $(ECO_TOP)/final/pdaf_top_%.lib: $(ECO_TOP_FINAL) FORCE
	$(call when_changed,$<.hash $(FLOW_COMMON) flow/pdaf_top/setup.tcl tools/layout_steps.tcl flow/pdaf_top/views.tcl constraints/pdaf_top.sdc,$*,\
	  $(ECO_TOP_ENV) FLOW_CORNER=$* SDC_NO_DRIVER=1 FLOW_INPUT=$< FLOW_OUTPUT=$@ \
	  FLOW_LEF=$(if $(filter SS,$*),$(ECO_TOP)/final/pdaf_top.lef) \
	  $(call layout,flow/pdaf_top/views.tcl,$(ECO_TOP)/logs/views_$*.log),$(ECO_TOP)/logs/views_$*.log)

eco-top-handoff: $(ECO_TOP_VIEWS) $(ECO_TOP_GDS)
	@cp $(ECO_TOP_GDS) $(ECO_TOP)/final/pdaf_top.gds
	@cp constraints/pdaf_top.sdc $(ECO_TOP)/final/pdaf_top.sdc
	@ls $(ECO_TOP)/final

# ---------------------------------------------------------------------------
# Own checks of the changed design
# ---------------------------------------------------------------------------

# The own checks read the changed tile's and the top's sign-off runs, the
# changed RTL and netlist, and the ECO's routed layout before fill
ECO_OWN := $(ECO)/own_checks
ECO_OWN_FLAGS = OWN=$(ECO_OWN) OWN_SIGNOFF_pdaf_tile=$(BUILD)/signoff/pdaf_tile_eco \
  OWN_SIGNOFF_pdaf_top=$(BUILD)/signoff/pdaf_top_eco \
  TILE_RTL="$(ECO_TILE_RTL)" TOP_RTL="$(call json_files,designs/pdaf_top_eco.json)" \
  OWN_TILE_SYNTH=$(ECO_TILE)/synth/pdaf_tile.v OWN_TILE_ROUTED=$(ECO_TILE)/4_4_confidence.def

.PHONY: eco-own-checks eco-boundary-paths
eco-own-checks:
	$(MAKE) -k own-checks $(ECO_OWN_FLAGS)

eco-boundary-paths:
	$(MAKE) boundary-paths $(ECO_OWN_FLAGS)

# ---------------------------------------------------------------------------
# Pictures for the run records
# ---------------------------------------------------------------------------

# The whole changed tile, and a 12 um window round the new gate with its
# outline, both drawn from the GDS
.PHONY: eco-picture
eco-picture: $(ECO_TILE_GDS)
	@klayout -zz -r flow/pdaf_tile/picture.py -rd gds=$(ECO_TILE_GDS) -rd png=runs/tile_eco_layout.png
	@set -- $$(sed -n 's/^ *- eco_partial_confidence [A-Za-z0-9_]* + PLACED ( \([0-9]*\) \([0-9]*\) ).*/\1 \2/p' $(ECO_TILE)/5_final.def); \
	test $$# = 2 || { echo "eco-picture: FAIL, no eco_partial_confidence in $(ECO_TILE)/5_final.def"; exit 1; }; \
	x=$$(echo "$$1 / 1000" | bc -l); y=$$(echo "$$2 / 1000" | bc -l); \
	klayout -zz -r eco/picture.py -rd gds=$(ECO_TILE_GDS) -rd png=runs/tile_eco_gate.png \
	  -rd box=$$(echo "$$x - 6" | bc -l),$$(echo "$$y - 6" | bc -l),$$(echo "$$x + 6" | bc -l),$$(echo "$$y + 6" | bc -l) \
	  -rd mark=$$x,$$y,$$(echo "$$x + 0.324" | bc -l),$$(echo "$$y + 0.27" | bc -l)

# ---------------------------------------------------------------------------
# Hand-off of the changed design
# ---------------------------------------------------------------------------

# The hand-off targets on the changed tile and the top of release 1.2. The
# top's SPEF is its sign-off extraction, since the consistency run traced
# every difference of release 1.1 over its tolerance to the flow's. The
# tile keeps the flow's SPEF, from which its Liberty views were written:
# with sign-off's, the Liberty and the netlist differ by 4.8 ps at SS,
# over the 2 ps that the run allows a timing model.
ECO_HANDOFF_FLAGS = HANDOFF=$(ECO)/handoff HANDOFF_CASES_WORK=$(ECO)/cases \
  HANDOFF_DIR_pdaf_tile=$(ECO_TILE) HANDOFF_DIR_pdaf_top=$(ECO_TOP) \
  HANDOFF_VIEWS_pdaf_tile=$(ECO_TILE)/views HANDOFF_VIEWS_pdaf_top=$(ECO_TOP)/final \
  HANDOFF_SPEF_pdaf_top=$(BUILD)/signoff/pdaf_top_eco/parasitics \
  HANDOFF_SIGNOFF_TILE=$(BUILD)/signoff/pdaf_tile_eco/report.json HANDOFF_SIGNOFF_TOP=$(BUILD)/signoff/pdaf_top_eco/report.json

.PHONY: eco-handoff eco-handoff-consistency eco-handoff-cases
eco-handoff:
	$(MAKE) handoff $(ECO_HANDOFF_FLAGS)

eco-handoff-consistency:
	$(MAKE) handoff-consistency $(ECO_HANDOFF_FLAGS)

eco-handoff-cases:
	$(MAKE) handoff-cases $(ECO_HANDOFF_FLAGS)

# ---------------------------------------------------------------------------
# Rebuilt release 1.2 against another build of it
# ---------------------------------------------------------------------------

# The synthesised netlists, final DEFs and netlists of the base and of the
# ECO must equal those of ECO_COMPARE_REF, another build folder of release
# 1.2, such as one made from tag v1.2. Each file's hash is printed for the
# run record.
ECO_COMPARE_FILES := pdaf_tile/synth/pdaf_tile.v pdaf_tile/5_final.def pdaf_tile/5_final.v \
  pdaf_top/synth/pdaf_top.v pdaf_top/5_final.def pdaf_top/5_final.v \
  eco/pdaf_tile/synth/pdaf_tile.v eco/pdaf_tile/5_final.def eco/pdaf_tile/5_final.v \
  eco/pdaf_top/5_final.def eco/pdaf_top/5_final.v
ECO_COMPARE_REF ?=

.PHONY: eco-compare eco-compare-cases
eco-compare:
	@test -n "$(ECO_COMPARE_REF)" || { echo "eco-compare: FAIL, name the other build as ECO_COMPARE_REF"; exit 1; }
	@status=0; for file in $(ECO_COMPARE_FILES); do \
	  if [ ! -f $(BUILD)/$$file ] || [ ! -f $(ECO_COMPARE_REF)/$$file ]; then \
	    echo "eco-compare: FAIL, $$file is missing in $(BUILD) or $(ECO_COMPARE_REF)"; status=1; continue; \
	  fi; \
	  ours=$$(sha256sum < $(BUILD)/$$file | cut -c1-16); theirs=$$(sha256sum < $(ECO_COMPARE_REF)/$$file | cut -c1-16); \
	  if [ "$$ours" = "$$theirs" ]; then echo "eco-compare: equal $$file $$ours"; \
	  else echo "eco-compare: FAIL, $$file differs ($$ours here, $$theirs there)"; status=1; fi; \
	done; \
	echo "eco-compare: $$([ $$status = 0 ] && echo PASS, every file equal || echo FAIL)"; exit $$status

# One DEF changed by a comment line in a copy must fail the comparison
eco-compare-cases:
	@rm -rf $(BUILD)/cases/eco_compare && mkdir -p $(BUILD)/cases/eco_compare
	@for file in $(ECO_COMPARE_FILES); do mkdir -p $(BUILD)/cases/eco_compare/$$(dirname $$file) && cp $(BUILD)/$$file $(BUILD)/cases/eco_compare/$$file || exit 1; done
	@echo "# changed" >> $(BUILD)/cases/eco_compare/pdaf_tile/5_final.def
	$(call expect_fail,eco_compare_changed_def,$(MAKE) --no-print-directory eco-compare ECO_COMPARE_REF=$(BUILD)/cases/eco_compare,FAIL. pdaf_tile/5_final.def differs)
