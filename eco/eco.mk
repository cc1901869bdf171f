# Release 1.6: a change in metal alone on release 1.5's routed tops, at
# both grades: a word of a malformed group carries output confidence 0
#
# Read ahead of the Makefile's own sections and of flow/, so prerequisites
# and := values name their files here; recipes may use any variable.
# The project's rtl/ and model/ keep release 1.5's function, from which make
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

# The copy of rtl/ and model/ with the patch applied (eco/make_src.sh)
eco-src: $(ECO_SOURCES)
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
$(ECO_SYNTH): $(ECO_SOURCES) $(TILE_LIB_SS) FORCE
	$(call when_changed,$(ECO_SOURCES) $(TILE_LIB_SS).hash constraints/pdaf_top.sdc tools/synth.tcl,leak=$(SLVT_LEAK_PRICE),\
	  SYNTH_TOP=pdaf_top SYNTH_OUT=$(@D) SYNTH_SDC=constraints/pdaf_top.sdc \
	  SYNTH_SOURCES="$(ECO_TOP_RTL)" SYNTH_PARAMETERS= SYNTH_BLACKBOXES=pdaf_tile \
	  SYNTH_MACRO_LIBS="$(TOP_MACRO_LIBS)" SYNTH_MACRO_LEFS="$(TOP_MACRO_LEFS)" SYNTH_LEAK_PRICE=$(SLVT_LEAK_PRICE) \
	  $(call synthesize,$(ECO_TOP)/logs/synth.log),$(ECO_TOP)/logs/synth.log)
