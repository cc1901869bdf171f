# Spare cell cases of the changed top

# The changed top's final DEF and its list of used spare cells, held to
# release 1.5's plan of groups
ECO_SPARE_DEF ?= $(BUILD)/eco/pdaf_top/5_final.def
ECO_SPARE_USED ?= $(BUILD)/eco/pdaf_top/spare_used.txt
ECO_SPARE_PLAN ?= $(TOP)/spare_groups.txt
ECO_SPARE_CASES := $(BUILD)/cases/eco_spares

# $(call eco_spare_check,DEF,USED): the spare cell check of a changed top
eco_spare_check = CHECK_DEF=$(1) CHECK_LEFS="$(TOP_MACRO_LEFS)" CHECK_SPARES=$(ECO_SPARE_PLAN) CHECK_SPARES_USED=$(2) \
  $(DEF_CHECK) scripts/check_spares.tcl

# $(call eco_spare_case,NAME,SETTINGS): makes one bad input with
# tests/cases/checks/eco_spare_NAME.tcl
define eco_spare_case
@CHECK_DEF=$(ECO_SPARE_DEF) CHECK_LEFS="$(TOP_MACRO_LEFS)" CASE_USED=$(ECO_SPARE_USED) $(2) \
  $(DEF_CHECK) $(CASES)/eco_spare_$(1).tcl > $(ECO_SPARE_CASES)/$(1).log 2>&1 \
  && grep '^eco spare case' $(ECO_SPARE_CASES)/$(1).log || { tail -n 20 $(ECO_SPARE_CASES)/$(1).log; exit 1; }
endef

.PHONY: eco-spare-cases

# A used cell must keep every input on a patch net or its tie, and every
# used cell must be on the list
eco-spare-cases: $(ECO_SPARE_DEF) $(ECO_SPARE_USED) $(ECO_SPARE_PLAN)
	@mkdir -p $(ECO_SPARE_CASES)
	@echo "eco spare cases: $(ECO_SPARE_DEF) with $(ECO_SPARE_USED)"
	$(call eco_spare_case,open_input,CASE_DEF=$(ECO_SPARE_CASES)/open_input.def)
	$(call expect_fail,eco_spare_open_input,$(call eco_spare_check,$(ECO_SPARE_CASES)/open_input.def,$(ECO_SPARE_USED)),FAIL  listed pins of used cells on their nets.* on no net)
	$(call eco_spare_case,lifted_tie,CASE_DEF=$(ECO_SPARE_CASES)/lifted_tie.def)
	$(call expect_fail,eco_spare_lifted_tie,$(call eco_spare_check,$(ECO_SPARE_CASES)/lifted_tie.def,$(ECO_SPARE_USED)),FAIL  other inputs of used cells on their ties: spare_g[0-9]*_[a-z0-9]*/[A-Z0-9]* on)
	$(call eco_spare_case,unlisted,CASE_BAD_USED=$(ECO_SPARE_CASES)/unlisted.txt)
	$(call expect_fail,eco_spare_unlisted,$(call eco_spare_check,$(ECO_SPARE_DEF),$(ECO_SPARE_CASES)/unlisted.txt),FAIL  logic inputs of cells off the used list tied: .*spare_g[0-9]*_[a-z0-9]*/[A-Z0-9]* on)
