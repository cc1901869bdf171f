# Hand-off views of both levels

# This file is read ahead of the Makefile's own sections, so prerequisites
# name their folders by BUILD; recipes may use the Makefile's variables.
HANDOFF := $(BUILD)/handoff
HANDOFF_LEVELS := pdaf_tile pdaf_top
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_KIT_LIBS = $(foreach vt,RVT LVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_,AO_$(vt)_SS_nldm_211120.lib.gz \
  INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz))
HANDOFF_SIGNOFF_TOP ?= $(BUILD)/signoff/pdaf_top/report.json
HANDOFF_SIGNOFF_TILE ?= $(BUILD)/signoff/pdaf_tile/report.json
HANDOFF_CONSISTENCY ?= $(HANDOFF)/consistency

# Sources of each level's views (LEVEL is pdaf_tile or pdaf_top). Give
# any of them on the command line to deliver another build's views:
#   HANDOFF_DIR_LEVEL    final layout folder with 5_final.v, .def and .odb
#   HANDOFF_GDS_LEVEL    final GDS, by default the one in HANDOFF_DIR_LEVEL
#   HANDOFF_VIEWS_LEVEL  Liberty and SPEF of each corner and the LEF; the
#                        tile's SS Liberty also stands for the tiles when
#                        the top's SDC is written
#   HANDOFF_SPEF_LEVEL   folder with CORNER.spef, such as a sign-off run's
#                        parasitics/, delivered in place of the views' SPEF
HANDOFF_DIR_pdaf_tile ?= $(BUILD)/pdaf_tile
HANDOFF_DIR_pdaf_top ?= $(BUILD)/pdaf_top
HANDOFF_GDS_pdaf_tile ?= $(HANDOFF_DIR_pdaf_tile)/5_final.gds
HANDOFF_GDS_pdaf_top ?= $(HANDOFF_DIR_pdaf_top)/5_final.gds
HANDOFF_VIEWS_pdaf_tile ?= $(HANDOFF_DIR_pdaf_tile)/views
HANDOFF_VIEWS_pdaf_top ?= $(HANDOFF_DIR_pdaf_top)/final
HANDOFF_SPEF_pdaf_tile ?=
HANDOFF_SPEF_pdaf_top ?=

HANDOFF_INPUTS_pdaf_tile := $(HANDOFF_GDS_pdaf_tile) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEWS_pdaf_tile)/pdaf_tile_$(corner).lib)
HANDOFF_INPUTS_pdaf_top := $(HANDOFF_GDS_pdaf_top) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEWS_pdaf_top)/pdaf_top_$(corner).lib)
HANDOFF_MACRO_LIBS_pdaf_tile :=
HANDOFF_MACRO_LIBS_pdaf_top = $(HANDOFF_VIEWS_pdaf_tile)/pdaf_tile_SS.lib $(SRAM_LIBS)

.PHONY: handoff handoff-consistency handoff-cases $(addprefix handoff-,$(HANDOFF_LEVELS))

handoff: $(addprefix handoff-,$(HANDOFF_LEVELS))
	@echo "handoff: views of $(HANDOFF_LEVELS) in $(HANDOFF)"

# Collect one level's views. The top's abstract is cut to the L outline,
# because the layout tool writes its obstructions over the whole box and
# so over the PHY's notch. The top comes after the tile, since its shift
# SDC leaves a port free only where the tile's own leaves it free too.
handoff-pdaf_tile: $(HANDOFF_INPUTS_pdaf_tile)
handoff-pdaf_top: $(HANDOFF_INPUTS_pdaf_top) handoff-pdaf_tile
$(addprefix handoff-,$(HANDOFF_LEVELS)): handoff-%:
	@mkdir -p $(HANDOFF)/$* $(HANDOFF)/logs
	@echo "handoff: $*"
	@cp $(HANDOFF_GDS_$*) $(HANDOFF)/$*/$*.gds
	@cp $(HANDOFF_DIR_$*)/5_final.v $(HANDOFF)/$*/$*.v
	@$(foreach corner,$(HANDOFF_CORNERS),cp $(HANDOFF_VIEWS_$*)/$*_$(corner).lib $(HANDOFF)/$*/ && \
	  cp $(if $(HANDOFF_SPEF_$*),$(HANDOFF_SPEF_$*)/$(corner).spef,$(HANDOFF_VIEWS_$*)/$*_$(corner).spef) $(HANDOFF)/$*/$*_$(corner).spef &&) true
	@$(PYTHON) scripts/handoff_lef.py $(HANDOFF_DIR_$*)/5_final.def $(HANDOFF_VIEWS_$*)/$*.lef $(HANDOFF)/$*/$*.lef
	@$(PYTHON) scripts/check_abstract.py $(HANDOFF_DIR_$*)/5_final.def $(HANDOFF)/$*/$*.lef $*
	@HANDOFF_DB=$(HANDOFF_DIR_$*)/5_final.odb HANDOFF_NETLIST=$(HANDOFF)/$*/$*_sim.v \
	  $(call layout,scripts/handoff_netlist.tcl,$(HANDOFF)/logs/$*_netlist.log) \
	  || { tail -20 $(HANDOFF)/logs/$*_netlist.log; exit 1; }
	@grep '^netlist:' $(HANDOFF)/logs/$*_netlist.log
	@for mode in $(HANDOFF_MODES); do \
	  HANDOFF_LEVEL=$* HANDOFF_MODE=$$mode HANDOFF_SDC=$(HANDOFF)/$*/$*_$$mode.sdc HANDOFF_ROOT=$(HANDOFF) HANDOFF_BLOCKS="$(HANDOFF_LEVELS)" \
	  HANDOFF_LIBS="$(HANDOFF_KIT_LIBS) $(HANDOFF_MACRO_LIBS_$*)" HANDOFF_NETLIST=$(HANDOFF)/$*/$*_sim.v \
	  HANDOFF_SPEF=$(HANDOFF)/$*/$*_SS.spef sta -no_splash -exit scripts/handoff_sdc.tcl \
	    > $(HANDOFF)/logs/$*_sdc_$$mode.log 2>&1 \
	  || { tail -20 $(HANDOFF)/logs/$*_sdc_$$mode.log; exit 1; }; \
	  grep -E '^handoff_sdc: .*(left free|keeps its constant)' $(HANDOFF)/logs/$*_sdc_$$mode.log; \
	  grep '^handoff_sdc:' $(HANDOFF)/logs/$*_sdc_$$mode.log | tail -1 || exit 1; \
	done

# Time both levels from the delivered views alone and compare them with
# sign-off's timing at the same endpoints and, for the tile, its Liberty
# with its netlist
handoff-consistency: handoff
	@mkdir -p $(HANDOFF_CONSISTENCY)
	@HANDOFF_DIR=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_CONSISTENCY) HANDOFF_LIBS="$(HANDOFF_KIT_LIBS)" HANDOFF_SRAM_LIBS="$(SRAM_LIBS)" \
	  HANDOFF_SIGNOFF_TOP=$(HANDOFF_SIGNOFF_TOP) HANDOFF_SIGNOFF_TILE=$(HANDOFF_SIGNOFF_TILE) \
	  sta -no_splash -exit scripts/handoff_timing.tcl 2>&1 | tee $(HANDOFF_CONSISTENCY).log | grep -v '^Warning'

# The hand-off checks shown to fail on bad inputs. The endpoint case
# copies the tile's sign-off figures and endpoint slacks and sets the
# output est_valid to the worst hold slack of func FF at 0 ps.
HANDOFF_CASES := tests/cases/handoff
HANDOFF_CASES_WORK ?= $(BUILD)/cases
HANDOFF_SIGNOFF_COPY = $(HANDOFF_CASES_WORK)/handoff_signoff/pdaf_tile

handoff-cases:
	$(call expect_fail,abstract_notch,$(PYTHON) scripts/check_abstract.py $(HANDOFF_CASES)/l_outline.def $(HANDOFF_CASES)/l_outline.lef l_block,obstructions cover the notch)
	@mkdir -p $(HANDOFF_CASES_WORK)/handoff_empty
	@$(PYTHON) scripts/handoff_lef.py $(HANDOFF_CASES)/l_outline.def $(HANDOFF_CASES)/l_outline.lef $(HANDOFF_CASES_WORK)/l_outline_clipped.lef > /dev/null
	@sed -e 's/RECT 29.984 17.88 30.016 17.95/RECT 39.93 9.984 40 10.016/' -e 's/LAYER M7 ;/LAYER M6 ;/' \
	  $(HANDOFF_CASES_WORK)/l_outline_clipped.lef > $(HANDOFF_CASES_WORK)/l_outline_pin_moved.lef
	$(call expect_fail,abstract_pin,$(PYTHON) scripts/check_abstract.py $(HANDOFF_CASES)/l_outline.def $(HANDOFF_CASES_WORK)/l_outline_pin_moved.lef l_block,pin data_out is on M7 at edge y=18)
	$(call expect_fail,handoff_timing,HANDOFF_DIR=$(HANDOFF_CASES_WORK)/handoff_empty HANDOFF_WORK=$(HANDOFF_CASES_WORK)/handoff_empty HANDOFF_LIBS="$(HANDOFF_KIT_LIBS)" HANDOFF_SRAM_LIBS="$(SRAM_LIBS)" HANDOFF_SIGNOFF_TOP=$(HANDOFF_SIGNOFF_TOP) HANDOFF_SIGNOFF_TILE=$(HANDOFF_SIGNOFF_TILE) sta -no_splash -exit scripts/handoff_timing.tcl,FAIL  missing input $(HANDOFF_CASES_WORK)/handoff_empty)
	@mkdir -p $(HANDOFF_SIGNOFF_COPY)/work
	@for run in func/SS func/FF shift/SS shift/FF; do \
	  mkdir -p $(HANDOFF_SIGNOFF_COPY)/timing/$$run && cp $(dir $(HANDOFF_SIGNOFF_TILE))timing/$$run/sta.tsv $(HANDOFF_SIGNOFF_COPY)/timing/$$run/ || exit 1; \
	done
	@awk -F'\t' -v OFS='\t' '$$1 == "slack" && $$2 == "min" && $$6 == "est_valid" { $$5 = "0.000000" } $$1 == "worst" && $$2 == "min" { $$3 = "0.000000" } 1' \
	  $(dir $(HANDOFF_SIGNOFF_TILE))timing/func/FF/sta.tsv > $(HANDOFF_SIGNOFF_COPY)/timing/func/FF/sta.tsv
	@sed 's/"hold_slack_func_FF_ns": [-0-9.e][-0-9.e]*/"hold_slack_func_FF_ns": 0.0/' $(HANDOFF_SIGNOFF_TILE) > $(HANDOFF_SIGNOFF_COPY)/report.json
	$(call expect_fail,handoff_timing_endpoint,HANDOFF_LEVELS=pdaf_tile HANDOFF_DIR=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_SIGNOFF_COPY)/work HANDOFF_LIBS="$(HANDOFF_KIT_LIBS)" HANDOFF_SRAM_LIBS="$(SRAM_LIBS)" HANDOFF_SIGNOFF_TOP=$(HANDOFF_SIGNOFF_TOP) HANDOFF_SIGNOFF_TILE=$(HANDOFF_SIGNOFF_COPY)/report.json sta -no_splash -exit scripts/handoff_timing.tcl,FAIL  pdaf_tile func FF hold at est_valid (output hold) differs by)
