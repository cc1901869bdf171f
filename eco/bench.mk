# The locked tile bench, release 1.2's, against release 1.1's RTL

ECO_BENCH := $(BUILD)/eco/bench

.PHONY: eco-bench-cases

# The bench must fail on release 1.1's tile (eco-src's copy), whose
# partial windows leave with their raw confidence. Only the case with
# clamped textured starts is played, to keep the run short. This file is
# read before eco.mk, so the prerequisite names the copy's list by path.
eco-bench-cases: $(BUILD)/eco/src/sources.txt
	@mkdir -p $(ECO_BENCH)
	@printf '%s\n' --timescale 1ns/1ps $(OWN_KIT_MODELS) $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(call json_files,designs/pdaf_tile.json)) \
	  tb/pdaf_tile_tb.sv +test=edges +seed=3 > $(ECO_BENCH)/released_rtl.f
	$(call expect_fail,eco_bench_released_rtl,$(call simulate,$(ECO_BENCH)/released_rtl.f,pdaf_tile_tb,$(ECO_BENCH)/released_rtl.log) \
	  || { cat $(ECO_BENCH)/released_rtl.log; false; },partial window with confidence [1-9])
