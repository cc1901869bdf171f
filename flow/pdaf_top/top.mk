# Konstanz-PDAF top level, clock tree to hand-off views

# Layout runs of the top take six threads, the tile keeps its own count
TOP_THREADS := 6
TOP_DIR := $(BUILD)/pdaf_top
TOP_STAGES := $(TOP_DIR)/synth/pdaf_top.v $(TOP_DIR)/1_floorplan.odb $(TOP_DIR)/2_1_place_global.odb \
  $(TOP_DIR)/2_2_place_repair.odb $(TOP_DIR)/2_3_place_detail.odb $(TOP_DIR)/3_clock.odb
$(TOP_STAGES): private THREADS := $(TOP_THREADS)

# Route, ECO, fill and GDS of the top. This file is read ahead of the
# Makefile's own top section, so targets name the folder by BUILD and
# recipes may use the Makefile's variables.
TOP_ROUTED_ENV = $(TOP_LAYOUT_ENV) FLOW_CORNER="SS FF"
TOP_ROUTE_SCRIPTS := $(FLOW_COMMON) flow/pdaf_top/setup.tcl flow/pdaf_top/report.tcl tools/layout_steps.tcl constraints/pdaf_top.sdc

.PHONY: top-route-global top-route

top-route-global: $(TOP_DIR)/4_1_route_global.odb
$(TOP_DIR)/4_1_route_global.odb: private THREADS := $(TOP_THREADS)
$(TOP_DIR)/4_1_route_global.odb: $(TOP_DIR)/3_clock.odb FORCE
	$(call when_changed,$<.hash $(TOP_ROUTE_SCRIPTS) flow/pdaf_top/route_global.tcl,,\
	  $(TOP_ROUTED_ENV) FLOW_INPUT=$< FLOW_OUTPUT=$@ \
	  $(call layout,flow/pdaf_top/route_global.tcl,$(TOP)/logs/4_1_route_global.log),$(TOP)/logs/4_1_route_global.log)

top-route: $(TOP_DIR)/4_2_route_detail.odb
$(TOP_DIR)/4_2_route_detail.odb: private THREADS := $(TOP_THREADS)
$(TOP_DIR)/4_2_route_detail.odb: $(TOP_DIR)/4_1_route_global.odb FORCE
	$(call when_changed,$<.hash $(TOP_ROUTE_SCRIPTS) flow/pdaf_top/route_detail.tcl,,\
	  $(TOP_ROUTED_ENV) FLOW_INPUT=$< FLOW_OUTPUT=$@ \
	  $(call layout,flow/pdaf_top/route_detail.tcl,$(TOP)/logs/4_2_route_detail.log),$(TOP)/logs/4_2_route_detail.log)

.PHONY: top-eco top-final top-gds top-views

top-eco: $(TOP_DIR)/4_3_eco.odb
$(TOP_DIR)/4_3_eco.odb: private THREADS := $(TOP_THREADS)
$(TOP_DIR)/4_3_eco.odb: $(TOP_DIR)/4_2_route_detail.odb FORCE
	$(call when_changed,$<.hash $(TOP_ROUTE_SCRIPTS) tools/edit_steps.tcl flow/pdaf_top/eco.tcl,,\
	  $(TOP_ROUTED_ENV) FLOW_INPUT=$< FLOW_OUTPUT=$@ \
	  $(call layout,flow/pdaf_top/eco.tcl,$(TOP)/logs/4_3_eco.log),$(TOP)/logs/4_3_eco.log)

top-final: $(TOP_DIR)/5_final.odb
$(TOP_DIR)/5_final.odb: private THREADS := $(TOP_THREADS)
$(TOP_DIR)/5_final.odb: $(TOP_DIR)/4_3_eco.odb FORCE
	$(call when_changed,$<.hash $(TOP_ROUTE_SCRIPTS) flow/pdaf_top/final.tcl,,\
	  $(TOP_ROUTED_ENV) FLOW_INPUT=$< FLOW_OUTPUT=$@ \
	  $(call layout,flow/pdaf_top/final.tcl,$(TOP)/logs/5_final.log),$(TOP)/logs/5_final.log)

# The GDS streams the final DEF with the kit's cells and the tile's GDS;
# the SRAMs have no layout and stay empty
TOP_TILE_GDS := $(BUILD)/pdaf_tile/5_final.gds
TOP_GDS := $(TOP_DIR)/5_final.gds
TOP_TECH_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
TOP_CELL_GDS = $(foreach flavour,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

top-gds: $(TOP_GDS)
$(TOP_GDS): $(TOP_DIR)/5_final.odb $(TOP_TILE_GDS) FORCE
	$(call when_changed,$<.hash $(TOP_TILE_GDS).hash flow/pdaf_top/stream.py,,\
	  $(PYTHON_EXE) flow/pdaf_top/stream.py $(PLATFORM_DIR)/KLayout/asap7.lyt $(TOP)/5_final.def pdaf_top $@ 'fake.*' \
	    $(TOP_TECH_LEFS) $(TOP_MACRO_LEFS) -- $(TOP_CELL_GDS) $(TOP_TILE_GDS) > $(TOP)/logs/5_gds.log 2>&1,$(TOP)/logs/5_gds.log)

# Hand-off views in final/: the abstract, Liberty and SPEF a corner, each
# corner in a session of its own and from the SDC without the port driver,
# the SPEF from OpenROAD's extraction as the tile's (TILE_VIEWS_EXTRACTION),
# the netlist, the GDS and the SDC
TOP_VIEW_CORNERS := SS TT FF
TOP_FINAL := $(TOP_DIR)/final
TOP_VIEW_LIBS := $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_FINAL)/pdaf_top_$(corner).lib)

top-views: $(TOP_VIEW_LIBS) $(TOP_GDS)
	@cp $(TOP_GDS) $(TOP_FINAL)/pdaf_top.gds
	@cp constraints/pdaf_top.sdc $(TOP_FINAL)/pdaf_top.sdc
	@ls $(TOP_FINAL)
$(TOP_VIEW_LIBS): private THREADS := $(TOP_THREADS)
$(TOP_VIEW_LIBS): $(TOP_FINAL)/pdaf_top_%.lib: $(TOP_DIR)/5_final.odb FORCE
	$(call when_changed,$<.hash $(FLOW_COMMON) flow/pdaf_top/setup.tcl tools/layout_steps.tcl flow/pdaf_top/views.tcl constraints/pdaf_top.sdc $(TILE_VIEWS_RCX),$*$(if $(TILE_VIEWS_RCX), $(TILE_VIEWS_RCX_SETTINGS)),\
	  $(if $(TILE_VIEWS_RCX),{ mkdir -p $(TOP_FINAL) && FLOW_DEF=$(basename $<).def FLOW_SPEF=$(basename $@).spef FLOW_MACRO_LEFS="$(TOP_MACRO_LEFS)" \
	    $(DEF_CHECK) -threads 1 $(TILE_VIEWS_RCX) > $(TOP)/logs/views_rcx_$*.log 2>&1 && \
	    grep '^extraction:' $(TOP)/logs/views_rcx_$*.log || { tail -20 $(TOP)/logs/views_rcx_$*.log; false; }; } &&) \
	  $(TOP_LAYOUT_ENV) FLOW_CORNER=$* SDC_NO_DRIVER=1 FLOW_INPUT=$< FLOW_OUTPUT=$@ \
	  VIEWS_SPEF=$(if $(TILE_VIEWS_RCX),$(basename $@).spef) \
	  FLOW_LEF=$(if $(filter SS,$*),$(TOP_FINAL)/pdaf_top.lef) \
	  $(call layout,flow/pdaf_top/views.tcl,$(TOP)/logs/views_$*.log),$(TOP)/logs/views_$*.log)

# Picture of the routed top for the run records, drawn without fill
.PHONY: top-picture
top-picture: $(TOP_DIR)/4_3_eco.odb
	@PLATFORM_DIR=$(PLATFORM_DIR) FLOW_MACRO_LEFS="$(TOP_MACRO_LEFS)" FLOW_INPUT=$(TOP)/4_3_eco.def FLOW_OUTPUT=runs/top_layout$(PICTURE_SUFFIX).png \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/pdaf_top/picture.tcl 2>&1 | grep '^picture:'
