# Tile register activity

# Clock edges and holding edges of every register group of the tile, on the
# tile bench's random run and on the top's sustained workload stream, priced
# with sign-off's instance power. See runs/tile_activity_1.4.rst.

# The RTL and benches come from a commit, not from the work tree
ACTIVITY := $(BUILD)/tile_activity
ACTIVITY_REVISION ?= HEAD
ACTIVITY_SOURCE := $(ACTIVITY)/source
# Instance power of the 1.2 GHz tile's sign-off run in this build
ACTIVITY_INSTANCES ?= $(BUILD)/signoff/pdaf_tile_1200/power/instances.tsv
activity_files = $(addprefix $(ACTIVITY_SOURCE)/,$(call json_files,$(ACTIVITY_SOURCE)/$(1)))
ACTIVITY_SRAM_MODELS = $(ACTIVITY_SOURCE)/rtl/macros/fakeram_256x64.sv $(ACTIVITY_SOURCE)/rtl/macros/fakeregfile_128x64.sv

.PHONY: tile-activity tile-activity-source tile-activity-registers tile-activity-random tile-activity-stream

tile-activity: tile-activity-random tile-activity-stream
	$(PYTHON) scripts/tile_activity.py report --instances $(ACTIVITY_INSTANCES) \
	  --random $(ACTIVITY)/random.log --stream $(ACTIVITY)/stream.log --out $(ACTIVITY) | tee $(ACTIVITY)/report.log

tile-activity-source:
	@rm -rf $(ACTIVITY_SOURCE) && mkdir -p $(ACTIVITY_SOURCE)
	git archive $(ACTIVITY_REVISION) rtl tb design.json designs/pdaf_tile.json | tar -x -C $(ACTIVITY_SOURCE)
	@echo "tile activity: sources of commit $$(git rev-parse --short $(ACTIVITY_REVISION))"

tile-activity-registers: tile-activity-source
	$(PYTHON) scripts/tile_activity.py registers --root $(ACTIVITY_SOURCE) --design designs/pdaf_tile.json --out $(ACTIVITY)

# $(call activity_run,NAME,FILES,BENCH,TILE,PLUSARGS): one harness run; the
# harness comes ahead of the bench, so that the bench takes its time scale
define activity_run
@printf '%s\n' $(OWN_KIT_MODELS) scripts/tile_activity_harness.sv $(2) +incdir+$(ACTIVITY) \
  +define+ACTIVITY_BENCH=$(3) '+define+ACTIVITY_TILE=$(4)' $(5) > $(ACTIVITY)/$(1).f
@echo "tile activity: $(1) run started $$(date '+%F %T')"
@$(call simulate,$(ACTIVITY)/$(1).f,tile_activity_harness,$(ACTIVITY)/$(1).log) \
  || { tail -20 $(ACTIVITY)/$(1).log; echo "tile activity: FAIL, $(1) run, see $(ACTIVITY)/$(1).log"; exit 1; }
@grep -q '^BENCH PASS' $(ACTIVITY)/$(1).log || { echo "tile activity: FAIL, the bench did not pass in $(1) run"; exit 1; }
@echo "tile activity: $(1) run finished $$(date '+%F %T')"; grep '^tile activity: window' $(ACTIVITY)/$(1).log
endef

tile-activity-random: tile-activity-registers
	$(call activity_run,random,$(call activity_files,designs/pdaf_tile.json) $(ACTIVITY_SOURCE)/tb/pdaf_tile_tb.sv,pdaf_tile_tb,bench.dut,+test=random +seed=1)

tile-activity-stream: tile-activity-registers
	$(call activity_run,stream,$(call activity_files,design.json) $(ACTIVITY_SRAM_MODELS) $(ACTIVITY_SOURCE)/tb/pdaf_top_tb.sv,pdaf_top_tb,bench.dut.g_tile[0].u_tile,+define+ACTIVITY_STREAM +test=workload +seed=1)
