# Release 1.2: functional ECO of the tile on the routed layout of release 1.1
#
# The released RTL, benches, model, cases and flow scripts stay as they
# are. The change comes as patches in eco/, which the rules below apply to
# a copy of the sources in $(BUILD)/eco/src; the model's generator in that
# copy writes its cases again. This file is read ahead of the Makefile's own
# sections, so prerequisites name their folders by BUILD; recipes may use
# the Makefile's variables.

ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tests.patch)
ECO_SOURCES := $(ECO_SRC)/sources.txt
ECO_ORIGINALS = $(sort $(wildcard rtl/*.sv rtl/macros/*.sv tb/*.sv model/*.py) $(shell find tests/cases -type f 2>/dev/null))

.PHONY: eco-src

# The copy of rtl, tb, model and tests/cases with the patches applied and
# every case written again by the patched generators (eco/make_src.sh)
eco-src: $(ECO_SOURCES)
$(ECO_SOURCES): FORCE
	$(call when_changed,$(ECO_ORIGINALS) $(ECO_PATCHES) eco/make_src.sh,,\
	  eco/make_src.sh $(ECO_SRC) $(PYTHON) $(ECO_PATCHES) > $(ECO)/logs/src.log 2>&1,$(ECO)/logs/src.log)
