# Own sign-off checks

# What sign-off does not judge: flat timing across the levels, a scan
# shift through every chain, a four-state reset, the SRAM clock gates and
# the layout checks on the routed layouts. See runs/own_checks.rst. The
# Makefile includes this file before it sets TILE, TOP and the rest, so
# rule lines name BUILD.

OWN := $(BUILD)/own_checks
OWN_THREADS := 4

.PHONY: own-checks own-inputs own-timing own-clocks own-spef own-scan own-scan-tile own-scan-top \
  own-reset own-reset-tile own-reset-top own-reset-netlist own-reset-tile-netlist own-reset-top-netlist \
  own-reset-layout own-reset-tile-layout own-reset-top-layout \
  own-pulse own-pulse-case pulse-case-synth \
  own-layout own-layout-tile own-layout-top own-cases

own-checks: own-inputs own-timing own-clocks own-scan own-reset own-pulse own-layout
	@echo "own checks: every check passed"

# The inputs of this run, for the run record: source, content hash, time
own-inputs:
	@for file in $(OWN_TILE_NETLIST) $(foreach c,$(OWN_CORNERS),$(call own_spef,pdaf_tile,$(c))) \
	  $(OWN_TOP_NETLIST) $(foreach c,$(OWN_CORNERS),$(call own_spef,pdaf_top,$(c))) \
	  $(OWN_TILE_STITCH) $(OWN_TOP_STITCH) $(OWN_TILE_ROUTED) $(OWN_TOP_ROUTED); do \
	  if [ -e $$file ]; then echo "own checks: input $$file $$(sha256sum $$file | cut -c1-12) $$(date -r $$file '+%F %H:%M')"; \
	  else echo "own checks: input $$file not yet made"; fi; \
	done
	@echo "own checks: tile from its $(call own_source,pdaf_tile), top from its $(call own_source,pdaf_top), commit $$(git rev-parse --short HEAD)"

# ---------------------------------------------------------------------------
# Layouts
# ---------------------------------------------------------------------------

# Each level's netlist and parasitics, the first found of: sign-off's
# export and extraction, the level's hand-off views (netlist and SPEF a
# corner), the last stage of the flow with parasitics of its own, which
# stage_parasitics.tcl extracts once the stage is routed and estimates
# before
OWN_CORNERS := SS FF
# Sign-off's output folder of each level; a run written elsewhere with
# --out is named on make's command line, as OWN_SIGNOFF_pdaf_tile=FOLDER
OWN_SIGNOFF_pdaf_tile ?= $(BUILD)/signoff/pdaf_tile
OWN_SIGNOFF_pdaf_top ?= $(BUILD)/signoff/pdaf_top
own_last_stage = $(lastword $(sort $(wildcard $(BUILD)/$(1)/[0-9]_*.v)))
own_signoff_ready = $(and $(wildcard $(OWN_SIGNOFF_$(1))/layout/final.v),$(wildcard $(foreach c,$(OWN_CORNERS),$(OWN_SIGNOFF_$(1))/parasitics/$(c).spef)))
own_views_ready = $(and $(wildcard $(BUILD)/$(1)/views/$(1).v),$(wildcard $(foreach c,$(OWN_CORNERS),$(BUILD)/$(1)/views/$(1)_$(c).spef)))
own_source = $(if $(call own_signoff_ready,$(1)),signoff,$(if $(call own_views_ready,$(1)),views,stage))
own_stage_spef = $(OWN)/spef/$(notdir $(basename $(call own_last_stage,$(1)))).$(1).spef
own_netlist = $(if $(filter signoff,$(call own_source,$(1))),$(OWN_SIGNOFF_$(1))/layout/final.v,$(if $(filter views,$(call own_source,$(1))),$(BUILD)/$(1)/views/$(1).v,$(call own_last_stage,$(1))))
own_spef = $(if $(filter signoff,$(call own_source,$(1))),$(OWN_SIGNOFF_$(1))/parasitics/$(2).spef,$(if $(filter views,$(call own_source,$(1))),$(BUILD)/$(1)/views/$(1)_$(2).spef,$(call own_stage_spef,$(1))))

OWN_TILE_NETLIST := $(call own_netlist,pdaf_tile)
OWN_TOP_NETLIST := $(call own_netlist,pdaf_top)

# Parasitics of a level's last stage, from its database, made again when
# the database is newer. No rule here names a stage of the flow as a
# prerequisite, so no own check reruns the layout.
# $(call own_stage_parasitics,LEVEL,ENVIRONMENT)
own_estimated = $(and $(filter stage,$(call own_source,$(1))),$(filter-out %route_detail.v %final.v,$(call own_last_stage,$(1))))
define own_stage_parasitics
@stage=$(patsubst %.v,%.odb,$(call own_last_stage,$(1))); spef=$(call own_stage_spef,$(1)); \
if [ "$(call own_source,$(1))" != stage ]; then \
  echo "stage parasitics: $(1) has extracted parasitics, from its $(call own_source,$(1))"; \
elif [ -e $$spef ] && [ $$spef -nt $$stage ]; then \
  echo "stage parasitics: up to date, $$spef"; \
else \
  mkdir -p $(OWN)/spef && $(2) FLOW_INPUT=$$stage FLOW_OUTPUT=$(OWN)/spef/$(1) SPEF_OUTPUT=$$spef THREADS=$(OWN_THREADS) \
    $(call layout_script,scripts/stage_parasitics.tcl,$(OWN)/spef/$(1).log) | grep "^stage parasitics"; \
fi
endef

own-spef:
	$(call own_stage_parasitics,pdaf_tile,$(TILE_LAYOUT_ENV))
	$(call own_stage_parasitics,pdaf_top,$(TOP_LAYOUT_ENV))

# ---------------------------------------------------------------------------
# Flat timing, one mode and corner a session
# ---------------------------------------------------------------------------

OWN_MODES := func shift
OWN_TIMING := $(foreach mode,$(OWN_MODES),$(foreach corner,$(OWN_CORNERS),own-timing-$(mode)-$(corner)))
.PHONY: $(OWN_TIMING)

# Every session runs, and the target fails after the last if any failed.
# Extraction leaves a net with no load without parasitics, and estimates
# the clock nets too, so a session fails when more drivers lack parasitics
# than drive no load, and neither level's parasitics are estimated.
own-timing:
	@failed=0; for target in $(OWN_TIMING); do $(MAKE) --no-print-directory $$target || failed=1; done; \
	grep -h '^flat timing: \(PASS\|FAIL\)' $(foreach t,$(OWN_TIMING),$(OWN)/timing/$(t:own-timing-%=%).log); \
	exit $$failed

$(OWN_TIMING): own-timing-%: own-spef
	@mkdir -p $(OWN)/timing
	@FLAT_MODE=$(word 1,$(subst -, ,$*)) FLAT_CORNER=$(word 2,$(subst -, ,$*)) FLAT_REPORTS=$(OWN)/timing/$* \
	  FLAT_THREADS=$(OWN_THREADS) FLAT_TOP_NETLIST=$(OWN_TOP_NETLIST) FLAT_TILE_NETLIST=$(OWN_TILE_NETLIST) \
	  FLAT_TOP_SPEF=$(call own_spef,pdaf_top,$(word 2,$(subst -, ,$*))) \
	  FLAT_TILE_SPEF=$(call own_spef,pdaf_tile,$(word 2,$(subst -, ,$*))) \
	  $(call layout_script,scripts/flat_timing.tcl,$(OWN)/timing/$*.log) | grep '^flat timing'
	@unannotated=$$($(call unannotated,$(OWN)/timing/$*.log)); \
	unloaded=$$(sed -n 's/^flat timing: \([0-9]*\) drivers of nets with no load$$/\1/p' $(OWN)/timing/$*.log); \
	if [ -z "$$unannotated" ] || [ -z "$$unloaded" ]; then \
	  echo "flat timing: FAIL, $(OWN)/timing/$*.log lacks the counts of drivers without parasitics or load"; exit 1; \
	elif [ "$$unannotated" -gt "$$unloaded" ] && [ -z "$(call own_estimated,pdaf_tile)$(call own_estimated,pdaf_top)" ]; then \
	  echo "flat timing: FAIL, $$unannotated drivers without parasitics, more than the $$unloaded with no load"; exit 1; \
	else \
	  echo "flat timing: note, $$unannotated drivers without parasitics, $$unloaded with no load$(if $(call own_estimated,pdaf_tile)$(call own_estimated,pdaf_top), (estimates leave out clock nets))"; \
	fi

# ---------------------------------------------------------------------------
# Clock insertion delay and skew, one mode and corner a session
# ---------------------------------------------------------------------------

OWN_CLOCKS := $(foreach mode,$(OWN_MODES),$(foreach corner,$(OWN_CORNERS),own-clocks-$(mode)-$(corner)))
.PHONY: $(OWN_CLOCKS)

# The tile's sign-off configuration, whose every-port block gives its
# port budgets
OWN_TILE_CONFIG ?= signoff/pdaf_tile.toml

# $(call own_clock_env,MODE,CORNER): the clock report's inputs. A tile
# from sign-off brings the constraints that its run timed, which name the
# reference register of its port budgets.
own_clock_env = CLOCK_MODE=$(1) CLOCK_CORNER=$(2) CLOCK_THREADS=$(OWN_THREADS) CLOCK_TILE_CONFIG=$(OWN_TILE_CONFIG) \
  CLOCK_TOP_NETLIST=$(OWN_TOP_NETLIST) CLOCK_TILE_NETLIST=$(OWN_TILE_NETLIST) \
  CLOCK_TOP_SPEF=$(call own_spef,pdaf_top,$(2)) CLOCK_TILE_SPEF=$(call own_spef,pdaf_tile,$(2)) \
  CLOCK_TILE_SDC=$(if $(filter signoff,$(call own_source,pdaf_tile)),$(OWN_SIGNOFF_pdaf_tile)/timing/$(1)/$(2)/effective.sdc)

own-clocks:
	@failed=0; for target in $(OWN_CLOCKS); do $(MAKE) --no-print-directory $$target || failed=1; done; \
	grep -h '^clock report: \(PASS\|FAIL\)' $(foreach t,$(OWN_CLOCKS),$(OWN)/clocks/$(t:own-clocks-%=%).log); \
	exit $$failed

$(OWN_CLOCKS): own-clocks-%: own-spef
	@mkdir -p $(OWN)/clocks
	@$(call own_clock_env,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*))) \
	  $(call layout_script,scripts/clock_report.tcl,$(OWN)/clocks/$*.log) | grep '^clock report'

# ---------------------------------------------------------------------------
# Worst paths across the tile edge, func at SS
# ---------------------------------------------------------------------------

.PHONY: boundary-paths

# The clock report's inputs, and the DEF and placed netlist of the same
# top. BOUNDARY_BUILD names another build folder, whose sign-off gives the
# layout, for example that of a clean build of a release tag:
#   make boundary-paths BOUNDARY_BUILD=OTHER_BUILD BOUNDARY_OUT=build/own_checks/boundary_released
BOUNDARY_BUILD ?= $(BUILD)
ifeq ($(BOUNDARY_BUILD),$(BUILD))
BOUNDARY_OUT ?= $(OWN)/boundary
boundary_inputs = $(subst CLOCK_,BOUNDARY_,$(call own_clock_env,func,SS)) \
  BOUNDARY_DEF=$(if $(filter signoff,$(call own_source,pdaf_top)),$(OWN_SIGNOFF_pdaf_top)/layout/final.def,$(if \
    $(filter views,$(call own_source,pdaf_top)),$(BUILD)/pdaf_top/5_final.def,$(basename $(call own_last_stage,pdaf_top)).def))
else
BOUNDARY_OUT ?= $(OWN)/boundary_$(notdir $(BOUNDARY_BUILD))
boundary_inputs = BOUNDARY_MODE=func BOUNDARY_CORNER=SS BOUNDARY_THREADS=$(OWN_THREADS) BOUNDARY_TILE_CONFIG=$(OWN_TILE_CONFIG) \
  BOUNDARY_TOP_NETLIST=$(BOUNDARY_BUILD)/signoff/pdaf_top/layout/final.v \
  BOUNDARY_TILE_NETLIST=$(BOUNDARY_BUILD)/signoff/pdaf_tile/layout/final.v \
  BOUNDARY_TOP_SPEF=$(BOUNDARY_BUILD)/signoff/pdaf_top/parasitics/SS.spef \
  BOUNDARY_TILE_SPEF=$(BOUNDARY_BUILD)/signoff/pdaf_tile/parasitics/SS.spef \
  BOUNDARY_TILE_SDC=$(BOUNDARY_BUILD)/signoff/pdaf_tile/timing/func/SS/effective.sdc \
  BOUNDARY_DEF=$(or $(wildcard $(BOUNDARY_BUILD)/signoff/pdaf_top/layout/final.def),$(BOUNDARY_BUILD)/pdaf_top/5_final.def)
endif
boundary_env = $(boundary_inputs) BOUNDARY_LEFS="$(SRAM_LEFS) $(BOUNDARY_BUILD)/pdaf_tile/views/pdaf_tile.lef" \
  BOUNDARY_PLACED_NETLIST=$(BOUNDARY_BUILD)/pdaf_top/2_1_place_global.v BOUNDARY_LOCATIONS=$(BOUNDARY_OUT)/locations.tsv

# Locations from the DEF in one session, the paths in a second
boundary-paths: $(if $(filter $(BUILD),$(BOUNDARY_BUILD)),own-spef)
	@mkdir -p $(BOUNDARY_OUT)
	@BOUNDARY_STEP=locations $(boundary_env) \
	  $(call layout_script,scripts/boundary_paths.tcl,$(BOUNDARY_OUT)/locations.log) | grep '^boundary paths'
	@$(boundary_env) $(call layout_script,scripts/boundary_paths.tcl,$(BOUNDARY_OUT)/func-SS.log) \
	  | grep '^boundary paths: \(FAIL\|.* summary\|.* worst by tile\)'

# ---------------------------------------------------------------------------
# Scan shift through every chain
# ---------------------------------------------------------------------------

OWN_TILE_STITCH := $(BUILD)/pdaf_tile/logs/2_1_place_global.log
OWN_TOP_STITCH := $(BUILD)/pdaf_top/logs/2_1_place_global.log

# $(call own_shift,FOLDER): the shift harness in FOLDER, its log's summary
define own_shift
@$(call simulate,$(1)/files.f,scan_shift_tb,$(1)/shift.log) || true
@grep '^scan shift: \(.* ok,\|.*FAIL\|PASS\)\|^ERROR' $(1)/shift.log || { tail -20 $(1)/shift.log; echo "scan shift: FAIL, no result in $(1)/shift.log"; exit 1; }
@grep -q '^scan shift: PASS' $(1)/shift.log
endef

own-scan: own-scan-tile own-scan-top

own-scan-tile:
	@echo "own checks: scan of $(OWN_TILE_NETLIST)"
	@$(PYTHON) scripts/scan_shift.py --level tile --netlist $(OWN_TILE_NETLIST) \
	  --stitch-log $(OWN_TILE_STITCH) --setup flow/pdaf_tile/setup.tcl --out $(OWN)/scan/pdaf_tile
	$(call own_shift,$(OWN)/scan/pdaf_tile)

own-scan-top:
	@echo "own checks: scan of $(OWN_TOP_NETLIST) with $(OWN_TILE_NETLIST)"
	@$(PYTHON) scripts/scan_shift.py --level top --netlist $(OWN_TOP_NETLIST) \
	  --stitch-log $(OWN_TOP_STITCH) --setup flow/pdaf_top/setup.tcl \
	  --tile-netlist $(OWN_TILE_NETLIST) --tile-stitch-log $(OWN_TILE_STITCH) --tile-setup flow/pdaf_tile/setup.tcl \
	  --out $(OWN)/scan/pdaf_top
	$(call own_shift,$(OWN)/scan/pdaf_top)

# ---------------------------------------------------------------------------
# Four-state reset
# ---------------------------------------------------------------------------

# The RTL's clock gate is the kit's cell, whose model needs the kit's
# primitives
OWN_KIT_MODELS = $(addprefix $(PLATFORM_DIR)/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
OWN_SRAM_MODELS := rtl/macros/fakeram_256x64.sv rtl/macros/fakeregfile_128x64.sv

# $(call own_reset,NAME,FILES): the reset harness on FILES, its summary
define own_reset
@mkdir -p $(OWN)/reset
@printf '%s\n' $(2) scripts/reset_xcheck.sv > $(OWN)/reset/$(1).f
@$(call simulate,$(OWN)/reset/$(1).f,reset_xcheck,$(OWN)/reset/$(1).log) || true
@grep '^reset xcheck: \(rst\|.*output\|note\|FAIL\|PASS\)\|^ERROR' $(OWN)/reset/$(1).log || { tail -20 $(OWN)/reset/$(1).log; echo "reset xcheck: FAIL, no result in $(OWN)/reset/$(1).log"; exit 1; }
@grep -q '^reset xcheck: PASS' $(OWN)/reset/$(1).log
endef

own-reset: own-reset-tile own-reset-top own-reset-netlist own-reset-layout

own-reset-tile:
	$(call own_reset,pdaf_tile_rtl,$(OWN_KIT_MODELS) $(TILE_RTL) +define+RESET_TILE)

# The SRAM clock gate of the RTL is an SLVT cell, which takes its shell
# around the RVT model
own-reset-top:
	@mkdir -p $(OWN)/reset
	@$(PYTHON) scripts/kit_cells.py $(OWN)/reset/pdaf_top_rtl_cells.v $(TOP_RTL)
	$(call own_reset,pdaf_top_rtl,$(OWN_KIT_MODELS) $(OWN)/reset/pdaf_top_rtl_cells.v $(TOP_RTL) $(OWN_SRAM_MODELS))

# The synthesized netlists, each flavour's cells around the kit's models
OWN_TILE_SYNTH := $(BUILD)/pdaf_tile/synth/pdaf_tile.v
OWN_TOP_SYNTH := $(BUILD)/pdaf_top/synth/pdaf_top.v

own-reset-netlist: own-reset-tile-netlist own-reset-top-netlist

own-reset-tile-netlist:
	@mkdir -p $(OWN)/reset
	@$(PYTHON) scripts/kit_cells.py $(OWN)/reset/pdaf_tile_synth_cells.v $(OWN_TILE_SYNTH)
	$(call own_reset,pdaf_tile_synth,$(OWN_KIT_MODELS) $(OWN)/reset/pdaf_tile_synth_cells.v $(OWN_TILE_SYNTH) +define+RESET_TILE)

own-reset-top-netlist:
	@mkdir -p $(OWN)/reset
	@$(PYTHON) scripts/kit_cells.py $(OWN)/reset/pdaf_top_synth_cells.v $(OWN_TILE_SYNTH) $(OWN_TOP_SYNTH)
	$(call own_reset,pdaf_top_synth,$(OWN_KIT_MODELS) $(OWN)/reset/pdaf_top_synth_cells.v $(OWN_SRAM_MODELS) \
	  $(OWN_TILE_SYNTH) $(OWN_TOP_SYNTH))

# The layout netlists that the scan shift reads, in mode func
own-reset-layout: own-reset-tile-layout own-reset-top-layout

own-reset-tile-layout:
	@mkdir -p $(OWN)/reset
	@$(PYTHON) scripts/kit_cells.py $(OWN)/reset/pdaf_tile_layout_cells.v $(OWN_TILE_NETLIST)
	$(call own_reset,pdaf_tile_layout,$(OWN_KIT_MODELS) $(OWN)/reset/pdaf_tile_layout_cells.v $(OWN_TILE_NETLIST) +define+RESET_TILE)

own-reset-top-layout:
	@mkdir -p $(OWN)/reset
	@$(PYTHON) scripts/kit_cells.py $(OWN)/reset/pdaf_top_layout_cells.v $(OWN_TILE_NETLIST) $(OWN_TOP_NETLIST)
	$(call own_reset,pdaf_top_layout,$(OWN_KIT_MODELS) $(OWN)/reset/pdaf_top_layout_cells.v $(OWN_SRAM_MODELS) \
	  $(OWN_TILE_NETLIST) $(OWN_TOP_NETLIST))

# ---------------------------------------------------------------------------
# SRAM clock pulses
# ---------------------------------------------------------------------------

# Every SRAM clock pin must be the output of a clock gate that its own
# port's access enable opens, and in the top bench's workload run it must
# rise only in cycles with an access. A gate stuck open keeps the function,
# so only this check sees it. The check models take the place of the SRAM
# models, count each clock pin's rises and come first in the file list,
# since the bench has no time scale of its own.
PULSE := $(OWN)/pulse
PULSE_MODELS := scripts/sram_pulse_models.sv
PULSE_TEST := +test=workload +seed=1
PULSE_CASE_MACRO := u_bank_array.g_row[3].g_bank[1].u_sram.u_macro

# $(call pulse_files,FOLDER,TILE_NETLIST,TOP_NETLIST): the top bench's file list
pulse_files = mkdir -p $(1) && $(PYTHON) scripts/kit_cells.py $(1)/cells.v $(2) $(3) && \
  printf '%s\n' $(PULSE_MODELS) tb/pdaf_top_tb.sv $(OWN_KIT_MODELS) $(1)/cells.v $(2) $(3) $(PULSE_TEST) > $(1)/files.f

# $(call pulse_simulation,FOLDER): the run, its time and its count of pulses
pulse_simulation = { started=$$(date +%s); $(call simulate,$(1)/files.f,pdaf_top_tb,$(1)/sim.log) || true; \
  echo "sram pulses: simulation took $$(( $$(date +%s) - started )) s"; \
  $(PYTHON) scripts/sram_pulse.py verdict --log $(1)/sim.log $(2); }

own-pulse:
	@echo "own checks: SRAM clock pulses of $(OWN_TOP_NETLIST) with $(OWN_TILE_NETLIST)"
	@mkdir -p $(PULSE)
	@$(PYTHON) scripts/sram_pulse.py structure --netlist $(OWN_TOP_NETLIST) > $(PULSE)/structure.log 2>&1; cat $(PULSE)/structure.log
	@$(call pulse_files,$(PULSE),$(OWN_TILE_NETLIST),$(OWN_TOP_NETLIST))
	@$(call pulse_simulation,$(PULSE),--structure $(PULSE)/structure.log --netlist $(OWN_TOP_NETLIST))

# $(call pulse_case,NAME,TILE_NETLIST,TOP_NETLIST): both parts must fail
# on the top netlist with one bank gate's enable tied high
define pulse_case
@mkdir -p $(BUILD)/cases/$(1)
@$(PYTHON) scripts/sram_pulse.py tie --netlist $(3) --macro '$(PULSE_CASE_MACRO)' --out $(BUILD)/cases/$(1)/pdaf_top.v
$(call expect_fail,$(1)_structure,$(PYTHON) scripts/sram_pulse.py structure --netlist $(BUILD)/cases/$(1)/pdaf_top.v,FAIL $(pulse_case_pattern) clk: ENA)
@$(call pulse_files,$(BUILD)/cases/$(1),$(2),$(BUILD)/cases/$(1)/pdaf_top.v)
$(call expect_fail,$(1)_simulation,$(call pulse_simulation,$(BUILD)/cases/$(1)),FAIL $(pulse_case_pattern) clk pulsed [0-9]* times without access)
endef
pulse_case_pattern = $(subst ],.,$(subst [,.,$(PULSE_CASE_MACRO)))

own-pulse-case:
	$(call pulse_case,pulse,$(OWN_TILE_NETLIST),$(OWN_TOP_NETLIST))

# The same on the synthesized netlists alone, for a run without layouts
pulse-case-synth:
	$(call pulse_case,pulse_synth,$(OWN_TILE_SYNTH),$(OWN_TOP_SYNTH))

# ---------------------------------------------------------------------------
# Layout checks on the routed layouts
# ---------------------------------------------------------------------------

# Each level's last routed stage before fill (detailed route, or an ECO
# after it), since the utilization check would count fill with the taps,
# and its floorplan. Utilization is the floorplan's starting figure, so its band
# is judged on the floorplan as in the Makefile; on the routed layout only
# its lower end is held.
own_routed = $(lastword $(sort $(filter-out %_route_global.def,$(wildcard $(BUILD)/$(1)/4_*.def))))
OWN_TILE_ROUTED := $(call own_routed,pdaf_tile)
OWN_TOP_ROUTED := $(call own_routed,pdaf_top)

own-layout: own-layout-tile own-layout-top

# The flow's plan of spare groups, which the spare cell check holds the
# placed and the final layout to
OWN_TILE_SPARES = $(BUILD)/pdaf_tile/spare_groups.txt
OWN_TOP_SPARES = $(BUILD)/pdaf_top/spare_groups.txt

# A changed top's final layout and its list of used spare cells
OWN_TOP_FINAL ?= $(BUILD)/pdaf_top/5_final.def
OWN_TOP_SPARES_USED ?=

own-layout-tile:
	@test -n "$(OWN_TILE_ROUTED)" || { echo "own checks: FAIL, no routed layout of pdaf_tile under $(BUILD)/pdaf_tile"; exit 1; }
	@echo "own checks: layout checks of $(OWN_TILE_ROUTED)"
	@CHECK_DEF=$(OWN_TILE_ROUTED) FANOUT_EXCLUDE="$(TILE_FANOUT_EXCLUDE)" $(DEF_CHECK) scripts/check_fanout.tcl | $(quiet)
	@CHECK_DEF=$(OWN_TILE_ROUTED) $(DEF_CHECK) scripts/check_slvt.tcl | $(quiet)
	@CHECK_DEF=$(BUILD)/pdaf_tile/1_floorplan.def UTILIZATION_MIN=57 UTILIZATION_MAX=59 $(DEF_CHECK) scripts/check_utilization.tcl | $(quiet)
	@CHECK_DEF=$(OWN_TILE_ROUTED) UTILIZATION_MIN=57 UTILIZATION_MAX=70 $(DEF_CHECK) scripts/check_utilization.tcl | $(quiet)
	@CHECK_DEF=$(OWN_TILE_ROUTED) CHECK_LEVEL=pdaf_tile $(DEF_CHECK) scripts/check_floorplan.tcl | $(quiet)
	@CHECK_DEF=$(BUILD)/pdaf_tile/2_3_place_detail.def CHECK_SPARES=$(OWN_TILE_SPARES) $(DEF_CHECK) scripts/check_spares.tcl | $(quiet)
	@CHECK_DEF=$(BUILD)/pdaf_tile/5_final.def CHECK_SPARES=$(OWN_TILE_SPARES) $(DEF_CHECK) scripts/check_spares.tcl | $(quiet)

own-layout-top:
	@test -n "$(OWN_TOP_ROUTED)" || { echo "own checks: FAIL, no routed layout of pdaf_top under $(BUILD)/pdaf_top"; exit 1; }
	@echo "own checks: layout checks of $(OWN_TOP_ROUTED)"
	@CHECK_DEF=$(OWN_TOP_ROUTED) CHECK_LEFS="$(TOP_MACRO_LEFS)" $(DEF_CHECK) scripts/check_slvt.tcl | $(quiet)
	@CHECK_DEF=$(BUILD)/pdaf_top/1_floorplan.def CHECK_LEFS="$(TOP_MACRO_LEFS)" UTILIZATION_MIN=51 UTILIZATION_MAX=53 $(DEF_CHECK) scripts/check_utilization.tcl | $(quiet)
	@CHECK_DEF=$(OWN_TOP_ROUTED) CHECK_LEFS="$(TOP_MACRO_LEFS)" UTILIZATION_MIN=51 UTILIZATION_MAX=64 $(DEF_CHECK) scripts/check_utilization.tcl | $(quiet)
	@CHECK_DEF=$(OWN_TOP_ROUTED) CHECK_LEFS="$(TOP_MACRO_LEFS)" CHECK_LEVEL=pdaf_top $(DEF_CHECK) scripts/check_floorplan.tcl | $(quiet)
	@CHECK_DEF=$(BUILD)/pdaf_top/2_3_place_detail.def CHECK_LEFS="$(TOP_MACRO_LEFS)" CHECK_SPARES=$(OWN_TOP_SPARES) $(DEF_CHECK) scripts/check_spares.tcl | $(quiet)
	@CHECK_DEF=$(OWN_TOP_FINAL) CHECK_LEFS="$(TOP_MACRO_LEFS)" CHECK_SPARES=$(OWN_TOP_SPARES) CHECK_SPARES_USED=$(OWN_TOP_SPARES_USED) $(DEF_CHECK) scripts/check_spares.tcl | $(quiet)

# ---------------------------------------------------------------------------
# Each own check shown to fail on a bad input
# ---------------------------------------------------------------------------

own-cases: own-spef own-pulse-case
	$(call expect_fail,own_stage_parasitics,$(TILE_LAYOUT_ENV) FLOW_INPUT=$(CASES)/no_such_stage.odb FLOW_OUTPUT=$(BUILD)/cases/spef/x \
	  SPEF_OUTPUT=$(BUILD)/cases/spef/x.spef $(call layout_script,scripts/stage_parasitics.tcl,$(BUILD)/cases/spef.log),no_such_stage.odb)
	$(call expect_fail,own_flat_timing,FLAT_MODE=shift FLAT_CORNER=SS FLAT_REPORTS=$(BUILD)/cases/flat FLAT_THREADS=$(OWN_THREADS) \
	  FLAT_SDC=$(CASES)/flat_hold_uncertainty.sdc FLAT_TOP_NETLIST=$(OWN_TOP_NETLIST) FLAT_TILE_NETLIST=$(OWN_TILE_NETLIST) \
	  FLAT_TOP_SPEF=$(call own_spef,pdaf_top,SS) FLAT_TILE_SPEF=$(call own_spef,pdaf_tile,SS) \
	  $(call layout_script,scripts/flat_timing.tcl,$(BUILD)/cases/flat.log),flat timing: FAIL. shift SS)
	$(call expect_fail,own_clock_report,$(call own_clock_env,func,FF) CLOCK_LIMITS=$(CASES)/clock_sram_lead.limits \
	  $(call layout_script,scripts/clock_report.tcl,$(BUILD)/cases/clocks.log),clock report: FAIL. func FF. top SRAM clock lead)
	$(call expect_fail,own_clock_port_budget,$(call own_clock_env,func,FF) CLOCK_LIMITS=$(CASES)/clock_port_input.limits \
	  $(call layout_script,scripts/clock_report.tcl,$(BUILD)/cases/clock_port_budget.log),clock report: FAIL. func FF. g_tile.0..u_tile clk_core input min delay)
	$(call expect_fail,own_scan_chains,$(PYTHON) scripts/scan_shift.py --level tile --netlist $(CASES)/scan_sync_end.v \
	  --stitch-log $(CASES)/scan_small_stitch.log --setup flow/pdaf_tile/setup.tcl --out $(BUILD)/cases/scan_sync_end,synchronizer.s first stage)
	@$(PYTHON) scripts/scan_shift.py --level tile --netlist $(CASES)/scan_enable_low.v \
	  --stitch-log $(CASES)/scan_small_stitch.log --setup flow/pdaf_tile/setup.tcl --out $(BUILD)/cases/scan_enable_low > $(BUILD)/cases/scan_enable_low.log
	$(call expect_fail,own_scan_shift,$(call simulate,$(BUILD)/cases/scan_enable_low/files.f,scan_shift_tb,$(BUILD)/cases/scan_enable_low/shift.log) \
	  || { cat $(BUILD)/cases/scan_enable_low/shift.log; false; },scan shift: FAIL)
	@printf '%s\n' $(OWN_KIT_MODELS) $(CASES)/reset_unreset_valid.sv +define+RESET_TILE scripts/reset_xcheck.sv > $(BUILD)/cases/reset_unreset_valid.f
	$(call expect_fail,own_reset_xcheck,$(call simulate,$(BUILD)/cases/reset_unreset_valid.f,reset_xcheck,$(BUILD)/cases/reset_unreset_valid.sim.log) \
	  || { cat $(BUILD)/cases/reset_unreset_valid.sim.log; false; },reset xcheck: FAIL)
