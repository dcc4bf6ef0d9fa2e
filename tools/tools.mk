SYNTH_TOOL ?= gatesyn
LAYOUT_TOOL ?= laypnr
EQUIV_TOOL ?= eqcheck
SIM_TOOL ?= poppy

# synthesis: $(call synthesize,log)
synthesize = $(SYNTH_TOOL) tools/synth.tcl > $(1) 2>&1

# one layout stage: $(call layout,script,log)
layout = $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1

# a stage's database as DEF, for the open tools and sign-off: $(call layout_def,odb,def,log)
layout_def = printf 'read_db %s\nwrite_def %s\n' $(1) $(2) > $(3).tcl && $(LAYOUT_TOOL) -no_splash -exit $(3).tcl > $(3) 2>&1

# equivalence of a netlist with the RTL, scan held off if the fourth word is scan: $(call equivalence,netlist,folder,log[,scan])
equivalence = tools/equivalence.sh $(1) $(2) $(4) > $(3) 2>&1

TOOL_VERSIONS = $(SYNTH_TOOL) $(LAYOUT_TOOL) $(EQUIV_TOOL) $(SIM_TOOL)

# constraints that matched nothing, as the timer reports them in the logs of the layout stages; false if any
unmatched_constraints = ! grep -H -E '\[WARNING STA-[0-9]+\] .*( not found\.| does nothing)' $(1)
