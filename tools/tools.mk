# Tools of the flow

SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL := laypnr
EQUIVALENCE_TOOL := eqcheck
SIMULATION_TOOL := poppy

# Versions, part of every stage's input hash
TOOL_VERSIONS := $(shell $(SYNTHESIS_TOOL) --version 2>/dev/null | head -1; $(LAYOUT_TOOL) -version 2>/dev/null | head -1)

# $(call synthesize,LOG): runs tools/synth.tcl, which takes its settings
# from the SYNTH_* variables of the environment
synthesize = $(SYNTHESIS_TOOL) tools/synth.tcl > $(1) 2>&1

# $(call layout,SCRIPT,LOG): runs one stage script of the flow
layout = $(LAYOUT_TOOL) -exit $(1) > $(2) 2>&1

# $(call layout_check,SCRIPT,LOG): runs a check script on a saved database;
# the tool's STA-3793 on tied pins of a block's model only informs
layout_check = CHECK_NOTES='*STA-3793*' $(LAYOUT_TOOL) -exit $(1) 2>&1 | tee $(2)

# $(call equivalence,NETLIST,TOP,FOLDER,LOG): proves a netlist of the flow
# equal to the RTL; see tools/equivalence.sh
equivalence = tools/equivalence.sh $(1) $(2) $(3) > $(4) 2>&1

# $(call simulate,FILELIST,TOP,LOG): four-state simulation from unknown
# state, with the cells' specify blocks off; exits 1 on $error
simulate = $(SIMULATION_TOOL) sim -f $(1) --top $(2) --seed 1 --threads 4 -nospecify > $(3) 2>&1

# $(call layout_script,SCRIPT,LOG): runs a script of the layout tool that
# needs no database, such as flat timing
layout_script = $(LAYOUT_TOOL) -exit $(1) 2>&1 | tee $(2)

# $(call unannotated,LOG): the count of drivers without parasitics, from
# the layout tool's report_parasitic_annotation in LOG
unannotated = sed -n 's/^Found \([0-9]*\) unannotated drivers\.$$/\1/p' $(1)
