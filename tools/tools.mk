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

# equivalence of a routed netlist with the placed one, gate copies paired with their originals: $(call equivalence_routed,placed,routed,folder,log)
equivalence_routed = tools/equivalence_routed.sh $(1) $(2) $(3) > $(4) 2>&1

# a faulty routed netlist, which passes only if the checker itself reports a difference (not a refusal, an error or no
# answer): $(call equivalence_routed_fault,placed,routed,folder,log)
equivalence_routed_fault = ! $(call equivalence_routed,$(1),$(2),$(3),$(4)) && grep -q '"verdict":"NOT-EQUIVALENT"' $(3)/report.json

# simulation of a file list in four states, netlists without their timing: $(call simulate,list,top,log)
simulate = $(SIM_TOOL) sim -f $(1) --top $(2) --seed 1 --threads $(THREADS) -nospecify > $(3) 2>&1

# estimates that follow the extraction rules, for timing on global routes
export ESTIMATE_TCL = tools/estimate.tcl

# clock trunks held to their layers and length, sourced by the global and detailed route stages
export TRUNK_ROUTING_TCL = tools/trunk_routing.tcl

# the router's own repairs on the extracted layout, run by the detailed route stage
export POST_DETAIL_ROUTE_TCL = tools/post_route.tcl

# gate inputs timed one at a time, as sign-off times them, sourced before the timing models are written
export VIEW_TIMING_TCL = tools/view_timing.tcl

TOOL_VERSIONS = $(SYNTH_TOOL) $(LAYOUT_TOOL) $(EQUIV_TOOL) $(SIM_TOOL)

# constraints that matched nothing, as the timer reports them in the logs of the layout stages; false if any
unmatched_constraints = ! grep -H -E '\[WARNING STA-[0-9]+\] .*( not found\.| does nothing)' $(1)

# a bench on RTL, with the cells' models and a default time scale: $(call simulate_timed,list,top,log)
simulate_timed = $(SIM_TOOL) sim -f $(1) --top $(2) --seed 1 --threads $(THREADS) --timescale 1ns/1ps > $(3) 2>&1

# the router's own repair of an ECO's new paths, sourced by the ECO stage
export ECO_REPAIR_TCL = tools/eco_repair.tcl
