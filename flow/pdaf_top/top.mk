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
TOP_ROUTE_SCRIPTS := $(FLOW_COMMON) flow/pdaf_top/setup.tcl flow/pdaf_top/report.tcl constraints/pdaf_top.sdc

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
