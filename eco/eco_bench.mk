# Release 1.6 cases and bench

ECO_CASES := $(ECO_SRC)/tests/cases
ECO_CASE_LIST := $(ECO_SRC)/tests/cases.txt
ECO_BENCH := $(ECO_SRC)/tb/pdaf_top_tb.sv
ECO_BENCH_DIFF := $(ECO_SRC)/tb/pdaf_top_tb.diff

.PHONY: eco-cases eco-bench eco-cases-compare eco-cases-compare-case eco-bench-cases eco-bench-checks

# Top cases from the changed model's generators, one set for both grades
eco-cases: $(ECO_CASE_LIST)
$(ECO_CASE_LIST) $(ECO_BENCH): private GRADE_SETTINGS :=
$(ECO_CASE_LIST): $(ECO_SOURCES) FORCE
	$(call when_changed,$(ECO_SOURCES),,\
	  { $(PYTHON) $(ECO_SRC)/model/make_cases.py --only top_ --output $(ECO_CASES) && \
	    $(PYTHON) $(ECO_SRC)/model/make_bench_cases.py && \
	    (cd $(ECO_SRC)/tests && find cases -type f | sort | xargs sha256sum) > $@ && \
	    echo "eco cases: $$(ls $(ECO_CASES) | wc -l) top cases in $(ECO_CASES)"; } > $(ECO)/logs/cases.log 2>&1,$(ECO)/logs/cases.log)

# The locked bench with its cases read from the copy, one line changed
eco-bench: $(ECO_BENCH) $(ECO_CASE_LIST)
$(ECO_BENCH): tb/pdaf_top_tb.sv $(ECO_SOURCES) FORCE
	$(call when_changed,$<,cases=$(ECO_CASES),\
	  { sed 's#"tests/cases/"#"$(ECO_CASES)/"#' $< > $@ && \
	    ! diff -u --label $< --label $@ $< $@ > $(ECO_BENCH_DIFF) && \
	    [ "$$(grep -c '^[-+][^-+]' $(ECO_BENCH_DIFF))" = 2 ] && grep -q '^+.*"$(ECO_CASES)/"' $(ECO_BENCH_DIFF) && \
	    echo "eco bench: $@ differs from $< in one line (diff in $(ECO_BENCH_DIFF))"; } > $(ECO)/logs/bench.log 2>&1,$(ECO)/logs/bench.log)

# Every case without a malformed group byte-equal to the released one
eco-cases-compare: $(ECO_CASE_LIST)
	@$(PYTHON) eco/check_cases.py compare tests/cases $(ECO_CASES) --bench tb/pdaf_top_tb.sv

# The comparison on a copy with one digit of the workload changed
ECO_BAD_CASES := $(BUILD)/cases/eco_cases_bad

eco-cases-compare-case: $(ECO_CASE_LIST)
	@rm -rf $(ECO_BAD_CASES) && mkdir -p $(ECO_BAD_CASES) && cp -r $(ECO_CASES)/. $(ECO_BAD_CASES)/
	@awk 'NR == 1000 { $$0 = substr($$0, 1, 16) (substr($$0, 17, 1) == "0" ? "1" : "0") } 1' \
	  $(ECO_CASES)/top_workload/estimates.hex > $(ECO_BAD_CASES)/top_workload/estimates.hex
	@! cmp -s $(ECO_CASES)/top_workload/estimates.hex $(ECO_BAD_CASES)/top_workload/estimates.hex
	$(call expect_fail,eco_cases_compare,$(PYTHON) eco/check_cases.py compare tests/cases $(ECO_BAD_CASES) --bench tb/pdaf_top_tb.sv,FAIL.*top_workload: estimates.hex differs at line 1000)

# Malformed run of the bench copy. The bench has no time scale of its own,
# so eco/timescale.sv comes first in the file list.
ECO_BENCH_RUNS := $(ECO)/bench
ECO_BENCH_TEST := +test=malformed +seed=3

# $(call eco_bench_run,FOLDER,RTL_FOLDER): file list, run and verdict
eco_bench_run = { mkdir -p $(1) && \
  printf '%s\n' eco/timescale.sv $(ECO_BENCH) $(OWN_KIT_MODELS) $(ECO_BENCH_RUNS)/cells.v \
    $(patsubst rtl/%,$(2)/%,$(call json_files,design.json)) $(2)/macros/fakeram_256x64.sv $(2)/macros/fakeregfile_128x64.sv \
    $(ECO_BENCH_TEST) > $(1)/files.f && \
  { $(call simulate,$(1)/files.f,pdaf_top_tb,$(1)/sim.log) || true; } && \
  $(PYTHON) eco/check_cases.py verdict $(1)/sim.log --case $(ECO_CASES)/top_malformed; }

ECO_SKID_RTL := $(BUILD)/cases/eco_bench_skid/source

# Malformed kinds, then the changed RTL, release 1.5's RTL and a change
# that leaves the skid register's word its confidence
eco-bench-cases: $(ECO_BENCH) $(ECO_CASE_LIST)
	@$(PYTHON) eco/check_cases.py kinds tests/cases/top_malformed $(ECO_CASES)/top_malformed
	$(call expect_fail,eco_kinds,$(PYTHON) eco/check_cases.py kinds tests/cases/top_lengths $(ECO_CASES)/top_lengths,no malformed group that emits words)
	@mkdir -p $(ECO_BENCH_RUNS) && $(PYTHON) scripts/kit_cells.py $(ECO_BENCH_RUNS)/cells.v $(ECO_TOP_RTL)
	@echo "eco bench: changed RTL, $(ECO_BENCH_TEST)"
	@$(call eco_bench_run,$(ECO_BENCH_RUNS)/changed,$(ECO_SRC)/rtl)
	@echo "eco bench: release 1.5 RTL, $(ECO_BENCH_TEST)"
	$(call expect_fail,eco_bench_release,$(call eco_bench_run,$(BUILD)/cases/eco_bench_release,rtl),FAIL. top_malformed word [0-9]* .* is malformed with confidence [1-9])
	@rm -rf $(ECO_SKID_RTL) && mkdir -p $(ECO_SKID_RTL) && cp -r rtl $(ECO_SKID_RTL)/ && \
	  patch -d $(ECO_SKID_RTL) -p1 --no-backup-if-mismatch --force < $(CASES)/malformed_skid_ungated.patch > $(ECO_SKID_RTL).log \
	  || { cat $(ECO_SKID_RTL).log; exit 1; }
	@echo "eco bench: skid register left ungated, $(ECO_BENCH_TEST)"
	$(call expect_fail,eco_bench_skid,$(call eco_bench_run,$(BUILD)/cases/eco_bench_skid,$(ECO_SKID_RTL)/rtl),FAIL. top_malformed word [0-9]* .* is malformed with confidence [1-9])

eco-bench-checks: eco-cases-compare eco-cases-compare-case eco-bench-cases
	@echo "eco bench: every check passed"
