# Correlator tile: route, fill, GDS and hand-off views

# This file is read ahead of the Makefile's own tile section, so targets
# name the folder by BUILD, and recipes may use the Makefile's variables.
# Stages from global route on run on four threads, pinned here so that the
# earlier stages keep their hashes.
TILE_BUILD := $(BUILD)/pdaf_tile
TILE_ROUTE_THREADS := 4
TILE_ROUTED_ENV = $(TILE_LAYOUT_ENV) FLOW_CORNER="SS FF"
TILE_FINAL := $(TILE_BUILD)/5_final.odb
TILE_GDS := $(TILE_BUILD)/5_final.gds
TILE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
TILE_CELL_GDS = $(foreach flavour,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

.PHONY: tile-route-global tile-route tile-eco tile-final tile-gds tile-handoff tile-checks-routed tile-picture

tile-route-global: $(TILE_BUILD)/4_1_route_global.odb
$(TILE_BUILD)/4_1_route_global.odb: private THREADS := $(TILE_ROUTE_THREADS)
$(TILE_BUILD)/4_1_route_global.odb: $(TILE_BUILD)/3_clock.odb FORCE
	$(call when_changed,$<.hash $(FLOW_COMMON) flow/pdaf_tile/setup.tcl flow/pdaf_tile/report.tcl flow/pdaf_tile/route_global.tcl constraints/pdaf_tile.sdc,,\
	  $(TILE_ROUTED_ENV) FLOW_INPUT=$< FLOW_OUTPUT=$@ \
	  $(call layout,flow/pdaf_tile/route_global.tcl,$(TILE)/logs/4_1_route_global.log),$(TILE)/logs/4_1_route_global.log)

tile-route: $(TILE_BUILD)/4_2_route_detail.odb
$(TILE_BUILD)/4_2_route_detail.odb: private THREADS := $(TILE_ROUTE_THREADS)
$(TILE_BUILD)/4_2_route_detail.odb: $(TILE_BUILD)/4_1_route_global.odb FORCE
	$(call when_changed,$<.hash $(FLOW_COMMON) flow/pdaf_tile/setup.tcl flow/pdaf_tile/report.tcl flow/pdaf_tile/route_detail.tcl constraints/pdaf_tile.sdc,,\
	  $(TILE_ROUTED_ENV) FLOW_INPUT=$< FLOW_OUTPUT=$@ \
	  $(call layout,flow/pdaf_tile/route_detail.tcl,$(TILE)/logs/4_2_route_detail.log),$(TILE)/logs/4_2_route_detail.log)

tile-eco: $(TILE_BUILD)/4_3_eco.odb
$(TILE_BUILD)/4_3_eco.odb: private THREADS := $(TILE_ROUTE_THREADS)
$(TILE_BUILD)/4_3_eco.odb: $(TILE_BUILD)/4_2_route_detail.odb FORCE
	$(call when_changed,$<.hash $(FLOW_COMMON) flow/pdaf_tile/setup.tcl flow/pdaf_tile/report.tcl tools/layout_steps.tcl flow/pdaf_tile/eco.tcl constraints/pdaf_tile.sdc,,\
	  $(TILE_ROUTED_ENV) FLOW_INPUT=$< FLOW_OUTPUT=$@ \
	  $(call layout,flow/pdaf_tile/eco.tcl,$(TILE)/logs/4_3_eco.log),$(TILE)/logs/4_3_eco.log)

tile-final: $(TILE_FINAL)
$(TILE_FINAL): private THREADS := $(TILE_ROUTE_THREADS)
$(TILE_FINAL): $(TILE_BUILD)/4_3_eco.odb FORCE
	$(call when_changed,$<.hash $(FLOW_COMMON) flow/pdaf_tile/setup.tcl flow/pdaf_tile/report.tcl flow/pdaf_tile/final.tcl constraints/pdaf_tile.sdc,,\
	  $(TILE_ROUTED_ENV) FLOW_INPUT=$< FLOW_OUTPUT=$@ \
	  $(call layout,flow/pdaf_tile/final.tcl,$(TILE)/logs/5_final.log),$(TILE)/logs/5_final.log)

# The GDS streams the final DEF, which save_stage writes beside the database
tile-gds: $(TILE_GDS)
$(TILE_GDS): $(TILE_FINAL) FORCE
	$(call when_changed,$<.hash flow/pdaf_tile/stream.py,,\
	  $(PYTHON_EXE) flow/pdaf_tile/stream.py $(PLATFORM_DIR)/KLayout/asap7.lyt $(TILE)/5_final.def pdaf_tile $@ \
	    $(TILE_LEFS) -- $(TILE_CELL_GDS) > $(TILE)/logs/5_gds.log 2>&1,$(TILE)/logs/5_gds.log)

# Hand-off views: the abstract, Liberty and SPEF a corner, and the final
# netlist; the Liberty and LEF paths are those that the top reads
tile-handoff: $(foreach corner,SS TT FF,$(TILE_BUILD)/views/pdaf_tile_$(corner).lib) $(TILE_GDS)
	@cp $(TILE)/5_final.v $(TILE)/views/pdaf_tile.v
	@cp constraints/pdaf_tile.sdc $(TILE)/views/pdaf_tile.sdc
	@ls $(TILE)/views

# Own checks on the routed tile after its ECO, before fill, since the utilization check
# counts fillers with the taps. The 58% target is the starting utilization,
# held at the floorplan; after the tree and repair the check only bounds it
# at 70%, the floorplan check's own limit.
TILE_ROUTED_DEF := $(TILE_BUILD)/4_3_eco.def
tile-checks-routed: $(TILE_BUILD)/4_3_eco.odb
	@CHECK_DEF=$(TILE_ROUTED_DEF) FANOUT_EXCLUDE="$(TILE_FANOUT_EXCLUDE)" $(DEF_CHECK) scripts/check_fanout.tcl | $(quiet)
	@CHECK_DEF=$(TILE_ROUTED_DEF) $(DEF_CHECK) scripts/check_slvt.tcl | $(quiet)
	@CHECK_DEF=$(TILE_ROUTED_DEF) UTILIZATION_MIN=57 UTILIZATION_MAX=70 $(DEF_CHECK) scripts/check_utilization.tcl | $(quiet)
	@CHECK_DEF=$(TILE_ROUTED_DEF) CHECK_LEVEL=pdaf_tile $(DEF_CHECK) scripts/check_floorplan.tcl | $(quiet)

# Picture of the routed tile for the run records
tile-picture: $(TILE_GDS)
	@klayout -zz -r flow/pdaf_tile/picture.py -rd gds=$(TILE_GDS)\
	  -rd png=runs/tile_layout$(PICTURE_SUFFIX).png
