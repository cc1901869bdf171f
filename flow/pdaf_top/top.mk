# Konstanz-PDAF top level, clock tree to hand-off views

# Layout runs of the top take six threads, the tile keeps its own count
TOP_THREADS := 6
TOP_DIR := $(BUILD)/pdaf_top
TOP_STAGES := $(TOP_DIR)/synth/pdaf_top.v $(TOP_DIR)/1_floorplan.odb $(TOP_DIR)/2_1_place_global.odb \
  $(TOP_DIR)/2_2_place_repair.odb $(TOP_DIR)/2_3_place_detail.odb $(TOP_DIR)/3_clock.odb
$(TOP_STAGES): private THREADS := $(TOP_THREADS)
