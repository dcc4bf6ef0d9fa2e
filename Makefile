SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

include flow/config.mk
include tools/tools.mk

THREADS ?= 8
export THREADS
export OMP_NUM_THREADS = $(THREADS)
export EQUIV_BUDGET ?= 1800
PYTHON ?= python3

# a check shown a fault must fail: $(call expect_failure,what,command)
expect_failure = if $(2); then echo "ci-flow: the $(1) went unnoticed"; exit 1; else echo "ci-flow: the $(1) was caught"; fi

OUT ?= build/$(DESIGN_NAME)
LOGS := $(OUT)/logs
REPORTS := $(OUT)/reports
STAMPS := $(OUT)/stamps
export REPORT_DIR = $(REPORTS)

# the flow times and repairs at the slow corner
export SIGNOFF_CORNER = $(SLOW_CORNER)
export SIGNOFF_ROLE = slow

.PHONY: all synth floorplan pdn scan place stitch dplace picture cts groute route gds equivalence equivalence-routed \
	equivalence-routed-faults early check-floorplan \
	ci-flow ci corner-ratio clean FORCE
all: dplace picture

# a stage is remade only when the contents of its inputs or the flow's settings change: $(call inputs,STAGE,FILES)
SETTINGS := $(shell sed -n 's/^export \([A-Z_]*\) .*/\1/p' flow/config.mk)
define inputs
$(STAMPS)/$(1).hash: $(2) FORCE
	@mkdir -p $$(@D) $(LOGS) $(REPORTS)
	@sha256sum $(2) > $$@.new
	@printf '%s\n' $(foreach name,$(SETTINGS),'$(name)=$($(name))') >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

SDC_INPUTS = constraints/flow.sdc constraints/interfaces.sdc constraints/transition.tcl constraints/derate.tcl \
	constraints/corner_ratio.tcl
KIT_READ = flow/read_kit.tcl $(MACRO_LIB_FILES) $(MACRO_LEFS)

# sram views
SRAM_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_TT_1p8V_25C.lib)
SRAM_LEFS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lef/$(name).lef)
$(eval $(call inputs,kit,scripts/kit_views.py $(SRAM_LIBS) $(SRAM_LEFS)))
$(MACRO_LIB_FILES) $(MACRO_LEFS) &: $(STAMPS)/kit.hash
	$(PYTHON) scripts/kit_views.py --liberty $(SRAM_LIBS) --lef $(SRAM_LEFS) --out $(KIT_DIR)

# synthesis
export SYNTH_NETLIST = $(OUT)/synth.v
export SYNTH_STAGES = $(OUT)/synth_stages
export SYNTH_STAT = $(REPORTS)/synth_stat.txt
export SYNTH_TIMING = $(REPORTS)/synth_timing.txt
$(eval $(call inputs,synth,$(VERILOG_FILES) $(SDC_INPUTS) tools/synth.tcl flow/config.mk $(MACRO_LIB_FILES) $(MACRO_LEFS)))
$(OUT)/synth.v: $(STAMPS)/synth.hash
	rm -rf $(SYNTH_STAGES)
	$(call synthesize,$(LOGS)/synth.log)
	$(PYTHON) scripts/count_cells.py --netlist $@ --lef $(SC_LEF) $(MACRO_LEFS) > $(REPORTS)/synth_cells.txt
synth: $(OUT)/synth.v

# floorplan
$(eval $(call inputs,floorplan,$(OUT)/synth.v flow/floorplan.py flow/floorplan.tcl flow/check_macros.tcl $(SDC_INPUTS) $(KIT_READ) flow/config.mk))
$(OUT)/1_floorplan.odb: export FLOORPLAN_PLAN = $(OUT)/floorplan_plan.tcl
$(OUT)/1_floorplan.odb: export OUTPUT_ODB = $@
$(OUT)/1_floorplan.odb: $(STAMPS)/floorplan.hash
	$(PYTHON) flow/floorplan.py --netlist $(OUT)/synth.v --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) \
		--plan $(FLOORPLAN_PLAN) --record $(REPORTS)/floorplan_attempts.txt > $(LOGS)/floorplan_plan.log
	$(call layout,flow/floorplan.tcl,$(LOGS)/floorplan.log)
floorplan: $(OUT)/1_floorplan.odb

# power grid
$(eval $(call inputs,pdn,$(OUT)/1_floorplan.odb flow/pdn.tcl $(KIT_READ) flow/config.mk))
$(OUT)/2_pdn.odb: export INPUT_ODB = $(OUT)/1_floorplan.odb
$(OUT)/2_pdn.odb: export OUTPUT_ODB = $@
$(OUT)/2_pdn.odb: $(STAMPS)/pdn.hash
	$(call layout,flow/pdn.tcl,$(LOGS)/pdn.log)
pdn: $(OUT)/2_pdn.odb

# scan flops
$(eval $(call inputs,scan,$(OUT)/2_pdn.odb flow/scan_replace.tcl $(KIT_READ)))
$(OUT)/3_scan.odb: export INPUT_ODB = $(OUT)/2_pdn.odb
$(OUT)/3_scan.odb: export OUTPUT_ODB = $@
$(OUT)/3_scan.odb: $(STAMPS)/scan.hash
	$(call layout,flow/scan_replace.tcl,$(LOGS)/scan.log)
scan: $(OUT)/3_scan.odb

# global placement
$(eval $(call inputs,place,$(OUT)/3_scan.odb flow/place.tcl $(SDC_INPUTS) $(KIT_READ) flow/config.mk))
$(OUT)/4_place.odb: export INPUT_ODB = $(OUT)/3_scan.odb
$(OUT)/4_place.odb: export OUTPUT_ODB = $@
$(OUT)/4_place.odb: $(STAMPS)/place.hash
	$(call layout,flow/place.tcl,$(LOGS)/place.log)
place: $(OUT)/4_place.odb

# scan chains
$(eval $(call inputs,stitch,$(OUT)/4_place.odb flow/scan_stitch.tcl flow/check_stitch.tcl $(SDC_INPUTS) $(KIT_READ) flow/config.mk))
$(OUT)/5_stitch.odb: export INPUT_ODB = $(OUT)/4_place.odb
$(OUT)/5_stitch.odb: export OUTPUT_ODB = $@
$(OUT)/5_stitch.odb: $(STAMPS)/stitch.hash
	$(call layout,flow/scan_stitch.tcl,$(LOGS)/stitch.log)
	$(call layout,flow/check_stitch.tcl,$(LOGS)/check_stitch.log)
stitch: $(OUT)/5_stitch.odb

# detailed placement, with the repairs that come before the clock tree
PLACED = $(OUT)/$(DESIGN_NAME)_placed
$(eval $(call inputs,dplace,$(OUT)/5_stitch.odb flow/dplace.tcl flow/fanout_trees.tcl scripts/timing_triage.py $(SDC_INPUTS) $(KIT_READ) flow/config.mk))
$(OUT)/6_dplace.odb $(PLACED).def $(PLACED).v &: export INPUT_ODB = $(OUT)/5_stitch.odb
$(OUT)/6_dplace.odb $(PLACED).def $(PLACED).v &: export OUTPUT_ODB = $(OUT)/6_dplace.odb
$(OUT)/6_dplace.odb $(PLACED).def $(PLACED).v &: export OUTPUT_DEF = $(PLACED).def
$(OUT)/6_dplace.odb $(PLACED).def $(PLACED).v &: export OUTPUT_NETLIST = $(PLACED).v
$(OUT)/6_dplace.odb $(PLACED).def $(PLACED).v &: $(STAMPS)/dplace.hash
	$(call layout,flow/dplace.tcl,$(LOGS)/dplace.log)
	$(PYTHON) scripts/timing_triage.py $(REPORTS)/placed_setup.txt > $(REPORTS)/placed_by_unit.txt
dplace: $(OUT)/6_dplace.odb

# layout picture
$(eval $(call inputs,picture,$(PLACED).def flow/picture.tcl flow/picture_view.tcl))
$(PLACED).png: export PICTURE_DEF = $(PLACED).def
$(PLACED).png: export PICTURE_PNG = $@
$(PLACED).png: export PICTURE_RESOLUTION = 2.5
$(PLACED).png: $(STAMPS)/picture.hash
	QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1
picture: $(PLACED).png

# stages after placement read both corners and the copies of the sram views
ROUTE_INPUTS = flow/read_corners.tcl flow/report_stage.tcl $(SDC_INPUTS) $(MACRO_LIB_FILES) $(MACRO_LEFS) flow/config.mk
CORNER_LIBS_slow = $(SLOW_LIB_FILES)
CORNER_LIBS_typical = $(TYPICAL_LIB_FILES)
CORNER_LIBS_fast = $(FAST_LIB_FILES)
CORNER_RC_slow = $(ROUTED_RC_RULES)
CORNER_RC_typical = $(subst .max.,.nom.,$(ROUTED_RC_RULES))
CORNER_RC_fast = $(subst .max.,.min.,$(ROUTED_RC_RULES))

# latency, skew and slew of the trees at each corner: $(call clock_reports,odb,parasitics,stage)
clock_reports = $(foreach corner,slow typical fast,INPUT_ODB=$(1) CLOCK_CORNER=$(corner) \
	CLOCK_LIB_FILES="$(CORNER_LIBS_$(corner))" CLOCK_RC_RULES=$(CORNER_RC_$(corner)) CLOCK_PARASITICS=$(2) \
	CLOCK_REPORT=$(REPORTS)/$(3)_clock_$(corner).txt \
	$(call layout,flow/clock_report.tcl,$(LOGS)/$(3)_clock_$(corner).log) &&) \
	cat $(foreach corner,slow typical fast,$(REPORTS)/$(3)_clock_$(corner).txt) > $(REPORTS)/$(3)_clock.txt

# clock tree, with the repairs that follow it
$(eval $(call inputs,cts,$(OUT)/6_dplace.odb flow/cts.tcl flow/clock_trunk.tcl flow/clock_balance.tcl flow/clock_nets.tcl flow/clock_report.tcl $(ROUTE_INPUTS)))
$(OUT)/7_cts.odb: export INPUT_ODB = $(OUT)/6_dplace.odb
$(OUT)/7_cts.odb: export OUTPUT_ODB = $@
$(OUT)/7_cts.odb: $(STAMPS)/cts.hash
	$(call layout,flow/cts.tcl,$(LOGS)/cts.log)
	$(call clock_reports,$@,placement,cts)
cts: $(OUT)/7_cts.odb

# global route, repair on its wires, antennas
$(eval $(call inputs,groute,$(OUT)/7_cts.odb flow/global_route.tcl $(ESTIMATE_TCL) $(TRUNK_ROUTING_TCL) flow/clock_nets.tcl \
	flow/clock_report.tcl $(ROUTE_INPUTS)))
$(OUT)/8_groute.odb: export INPUT_ODB = $(OUT)/7_cts.odb
$(OUT)/8_groute.odb: export OUTPUT_ODB = $@
$(OUT)/8_groute.odb: $(STAMPS)/groute.hash
	$(call layout,flow/global_route.tcl,$(LOGS)/groute.log)
	$(call clock_reports,$@,global_routing,groute)
groute: $(OUT)/8_groute.odb

# detailed route and fill; the final DEF and netlist are written before any extraction
FINAL = $(OUT)/$(DESIGN_NAME)_final
$(eval $(call inputs,route,$(OUT)/8_groute.odb flow/detail_route.tcl scripts/pin_vias.py $(TRUNK_ROUTING_TCL) $(POST_DETAIL_ROUTE_TCL) flow/clock_balance.tcl flow/clock_nets.tcl \
	flow/clock_report.tcl $(ROUTE_INPUTS)))
$(OUT)/9_route.odb $(FINAL).def $(FINAL).v &: export INPUT_ODB = $(OUT)/8_groute.odb
$(OUT)/9_route.odb $(FINAL).def $(FINAL).v &: export OUTPUT_ODB = $(OUT)/9_route.odb
$(OUT)/9_route.odb $(FINAL).def $(FINAL).v &: export OUTPUT_DEF = $(FINAL).def
$(OUT)/9_route.odb $(FINAL).def $(FINAL).v &: export OUTPUT_NETLIST = $(FINAL).v
$(OUT)/9_route.odb $(FINAL).def $(FINAL).v &: $(STAMPS)/route.hash
	$(call layout,flow/detail_route.tcl,$(LOGS)/route.log)
	$(call clock_reports,$(OUT)/9_route.odb,extracted,route)
route: $(OUT)/9_route.odb

# stream out, with the cells' and the srams' own layout
GDS_FILES = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
	$(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/gds/$(name).gds)
$(eval $(call inputs,gds,$(FINAL).def flow/gds.py $(GDS_FILES) $(PLATFORM_DIR)/$(PLATFORM).lyt $(MACRO_LEFS)))
$(FINAL).gds: $(STAMPS)/gds.hash
	$(PYTHON) flow/gds.py --def $(FINAL).def --lyt $(PLATFORM_DIR)/$(PLATFORM).lyt \
		--lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) --gds $(GDS_FILES) --top $(DESIGN_NAME) \
		--technology $(FINAL).lyt --out $@ > $(LOGS)/gds.log 2>&1

$(eval $(call inputs,final_picture,$(FINAL).def flow/picture.tcl flow/picture_view.tcl))
$(FINAL).png: export PICTURE_DEF = $(FINAL).def
$(FINAL).png: export PICTURE_PNG = $@
$(FINAL).png: export PICTURE_RESOLUTION = 2.5
$(FINAL).png: $(STAMPS)/final_picture.hash
	QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -exit flow/picture.tcl > $(LOGS)/final_picture.log 2>&1
gds: $(FINAL).gds $(FINAL).png

# equivalence with the RTL, of the synthesized netlist and of the stitched placement with scan held off
$(eval $(call inputs,equivalence_synth,$(OUT)/synth.v tools/equivalence.sh))
$(OUT)/equivalence_synth.pass: $(STAMPS)/equivalence_synth.hash
	$(call equivalence,$(OUT)/synth.v,$(OUT)/equivalence_synth,$(LOGS)/equivalence_synth.log)
	touch $@
$(eval $(call inputs,equivalence_placed,$(PLACED).v tools/equivalence.sh scripts/drop_port.py))
$(OUT)/equivalence_placed.pass: $(STAMPS)/equivalence_placed.hash
	$(call equivalence,$(PLACED).v,$(OUT)/equivalence_placed,$(LOGS)/equivalence_placed.log,scan)
	touch $@
equivalence: $(OUT)/equivalence_synth.pass $(OUT)/equivalence_placed.pass

# equivalence of the routed netlist with the stitched placement, each clock gate copy paired with its original
$(eval $(call inputs,equivalence_routed,$(PLACED).v $(FINAL).v tools/equivalence_routed.sh scripts/gate_copies.py))
$(OUT)/equivalence_routed.pass: $(STAMPS)/equivalence_routed.hash
	$(call equivalence_routed,$(PLACED).v,$(FINAL).v,$(OUT)/equivalence_routed,$(LOGS)/equivalence_routed.log)
	touch $@
equivalence-routed: $(OUT)/equivalence_routed.pass

# the routed comparison shown a gate copy on another gate's enable, and a data cell with two inputs traded
ROUTED_FAULTS = $(OUT)/faults/equivalence_routed
routed_fault = if $(call equivalence_routed_fault,$(PLACED).v,$(ROUTED_FAULTS)/$(2).v,$(ROUTED_FAULTS)/$(2),$(ROUTED_FAULTS)/$(2).log); \
	then echo "equivalence-routed-faults: the $(1) was caught"; else echo "equivalence-routed-faults: the $(1) went unnoticed"; exit 1; fi
equivalence-routed-faults: $(PLACED).v $(FINAL).v
	rm -rf $(ROUTED_FAULTS) && mkdir -p $(ROUTED_FAULTS)
	$(PYTHON) scripts/damage_netlist.py retie --netlist $(FINAL).v --instance '\u_lane_0.u_clock_gate.u_cell_copy1' \
		--pins GATE --from-instance '\u_lane_1.u_clock_gate.u_cell' --out $(ROUTED_FAULTS)/retied.v
	$(call routed_fault,gate copy on another enable,retied)
	$(PYTHON) scripts/damage_netlist.py swap-pins --netlist $(FINAL).v --master 'sky130_fd_sc_hd__a21oi_*' --pins A1 B1 \
		--out $(ROUTED_FAULTS)/swapped.v
	$(call routed_fault,cell with two inputs traded,swapped)

# sign-off's checks of constraints and taps before routing
early: $(PLACED).def
	signoff run signoff/$(DESIGN_NAME).toml --early $(PLACED).def

# floorplan and scan targets, and the same check on a copy with one pin on the wrong side, which must fail
CHECK_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)
check-floorplan: $(PLACED).def $(OUT)/floorplan_plan.tcl
	$(CHECK_FLOORPLAN) --def $(PLACED).def | tee $(REPORTS)/check_floorplan.txt
	$(PYTHON) scripts/move_pin.py sample_out_valid north $(PLACED).def $(OUT)/moved_pin.def
	if $(CHECK_FLOORPLAN) --def $(OUT)/moved_pin.def > $(LOGS)/check_floorplan_moved_pin.log 2>&1; then \
		echo "check-floorplan: a pin on the wrong side was not caught"; exit 1; fi
	grep "sample_out_valid" $(LOGS)/check_floorplan_moved_pin.log

# ci: the flow through global placement and stitching, failing on unconstrained endpoints, constraints
# that match nothing, illegal macros and unconnected supplies; each check is then shown a fault it must catch
FAULTS = $(OUT)/faults
ci-flow: $(OUT)/5_stitch.odb
	$(call unmatched_constraints,$(LOGS)/floorplan.log $(LOGS)/place.log $(LOGS)/check_stitch.log)
	rm -rf $(FAULTS) && mkdir -p $(FAULTS)
	printf 'source constraints/flow.sdc\nset_false_path -hold -from [get_ports no_such_port]\n' > $(FAULTS)/unmatched.sdc
	$(call expect_failure,unmatched constraint,SDC_FILE=$(FAULTS)/unmatched.sdc OUTPUT_ODB=$(OUT)/5_stitch.odb REPORT_DIR=$(FAULTS) \
		$(call layout,flow/check_stitch.tcl,$(FAULTS)/unmatched.log) && $(call unmatched_constraints,$(FAULTS)/unmatched.log))
	$(call expect_failure,unconstrained endpoint,OUTPUT_ODB=$(OUT)/4_place.odb REPORT_DIR=$(FAULTS) \
		$(call layout,flow/check_stitch.tcl,$(FAULTS)/unconstrained.log))
	grep '^set notch' $(OUT)/floorplan_plan.tcl > $(FAULTS)/notch.tcl
	printf 'source flow/read_kit.tcl\nread_db %s\nsource %s\nset macros [lsearch -all -inline -not [lmap inst [[ord::get_db_block] getInsts] {expr {[[$$inst getMaster] isBlock] ? $$inst : ""}}] {}]\nset moved [lindex $$macros 0]\n$$moved setPlacementStatus PLACED\n$$moved setLocation {*}[[lindex $$macros 1] getLocation]\n$$moved setPlacementStatus LOCKED\nsource flow/check_macros.tcl\n' \
		$(OUT)/1_floorplan.odb $(FAULTS)/notch.tcl > $(FAULTS)/overlap.tcl
	$(call expect_failure,illegal macro,$(call layout,$(FAULTS)/overlap.tcl,$(FAULTS)/overlap.log))
	$(call expect_failure,unconnected supply,INPUT_ODB=$(OUT)/1_floorplan.odb OUTPUT_ODB=$(FAULTS)/pdn.odb \
		PDN_TURNED_GROUND_CENTRE=40 $(call layout,flow/pdn.tcl,$(FAULTS)/supply.log))

ci:
	bash .ci/run

corner-ratio:
	$(PYTHON) scripts/corner_ratio.py --typical $(TYPICAL_LIB_FILES) --slow $(SLOW_LIB_FILES) \
		--fast $(FAST_LIB_FILES) --out constraints/corner_ratio.tcl

clean:
	rm -rf $(OUT)

# own sign-off checks on the final layout, for what the sign-off command does not measure
CHECKS = build/checks
CHECK_CORNERS = $(SLOW_CORNER) $(TYPICAL_CORNER) $(FAST_CORNER)
CHECK_MODES = func shift
CHECK_LEFS = $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)
RC_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
RC_$(SLOW_CORNER) = max
RC_$(TYPICAL_CORNER) = nom
RC_$(FAST_CORNER) = min
ROLE_$(SLOW_CORNER) = slow
ROLE_$(TYPICAL_CORNER) = typical
ROLE_$(FAST_CORNER) = fast
OWN_CHECKS = check-clock-slew check-clock-skew check-clock-trunks check-macro-pins check-scan check-reset \
	check-counter check-utilization equivalence-routed
.PHONY: signoff signoff-scripts signoff-scripts-faults clock-branches $(OWN_CHECKS)

signoff: gds $(FINAL).def views
	status=0; signoff run signoff/$(DESIGN_NAME).toml || status=$$?; \
	$(MAKE) --no-print-directory signoff-scripts || status=1; exit $$status

signoff-scripts:
	@failed=; for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "signoff-scripts: failed:$$failed"; exit 1; fi; \
	echo "signoff-scripts: all $(words $(OWN_CHECKS)) passed"

# parasitics of each corner, slow with maximum RC and fast with minimum
$(CHECKS)/parasitics/%.spef: $(FINAL).def signoff/checks/extract.tcl
	@mkdir -p $(@D) $(CHECKS)/logs
	CHECK_DEF=$< CHECK_RC_RULES=$(RC_RULES).$(RC_$*).calibre CHECK_SPEF=$@ \
		openroad -threads $(THREADS) -no_splash -exit signoff/checks/extract.tcl > $(CHECKS)/logs/extract_$*.log 2>&1

# clock network at each corner and mode: $(call clock_report,corner,mode,def,report)
clock_report = SIGNOFF_CORNER=$(1) SIGNOFF_ROLE=$(ROLE_$(1)) CHECK_MODE=$(2) CHECK_DEF=$(3) \
	CHECK_SPEF=$(CHECKS)/parasitics/$(1).spef CHECK_OUT=$(4) \
	openroad -threads 1 -no_splash -exit signoff/checks/clock_tree.tcl > $(4:.txt=.log) 2>&1
define clock_rule
$(CHECKS)/clock/$(1)_$(2).txt: $(FINAL).def $(CHECKS)/parasitics/$(1).spef signoff/checks/clock_tree.tcl \
		constraints/$(2).sdc $(SDC_INPUTS)
	@mkdir -p $$(@D)
	$$(call clock_report,$(1),$(2),$(FINAL).def,$$@)
endef
$(foreach corner,$(CHECK_CORNERS),$(foreach mode,$(CHECK_MODES),$(eval $(call clock_rule,$(corner),$(mode)))))
CLOCK_REPORTS = $(foreach corner,$(CHECK_CORNERS),$(foreach mode,$(CHECK_MODES),$(CHECKS)/clock/$(corner)_$(mode).txt))

check-clock-slew: $(CLOCK_REPORTS)
	$(PYTHON) signoff/checks/clock_slew.py $^ | tee $(CHECKS)/clock_slew.txt

check-clock-skew: $(CLOCK_REPORTS)
	$(PYTHON) signoff/checks/clock_skew.py $^ | tee $(CHECKS)/clock_skew.txt

# address, mask and select inputs of the srams at each corner and mode: $(call macro_report,corner,mode,def,report)
macro_report = SIGNOFF_CORNER=$(1) SIGNOFF_ROLE=$(ROLE_$(1)) CHECK_MODE=$(2) CHECK_DEF=$(3) \
	CHECK_SPEF=$(CHECKS)/parasitics/$(1).spef CHECK_OUT=$(4) \
	openroad -threads 1 -no_splash -exit signoff/checks/macro_pins.tcl > $(4:.txt=.log) 2>&1
define macro_rule
$(CHECKS)/macro/$(1)_$(2).txt: $(FINAL).def $(CHECKS)/parasitics/$(1).spef signoff/checks/macro_pins.tcl \
		constraints/$(2).sdc $(SDC_INPUTS) $(MACRO_LIB_FILES) $(MACRO_LEFS)
	@mkdir -p $$(@D)
	$$(call macro_report,$(1),$(2),$(FINAL).def,$$@)
endef
$(foreach corner,$(CHECK_CORNERS),$(foreach mode,$(CHECK_MODES),$(eval $(call macro_rule,$(corner),$(mode)))))
MACRO_REPORTS = $(foreach corner,$(CHECK_CORNERS),$(foreach mode,$(CHECK_MODES),$(CHECKS)/macro/$(corner)_$(mode).txt))

check-macro-pins: $(MACRO_REPORTS) $(MACRO_LEFS)
	$(PYTHON) signoff/checks/macro_pins.py $(MACRO_REPORTS) --lef $(MACRO_LEFS) | tee $(CHECKS)/macro_pins.txt

# the latest clk arrivals at ss with and without the delay cells, by repeaters on the way (a report, not a check)
$(CHECKS)/clock_branches.txt: $(FINAL).def $(CHECKS)/parasitics/$(SLOW_CORNER).spef scripts/clock_branches.tcl \
		scripts/clock_branches.py constraints/func.sdc $(SDC_INPUTS)
	SIGNOFF_CORNER=$(SLOW_CORNER) SIGNOFF_ROLE=slow CHECK_MODE=func CHECK_DEF=$< \
		CHECK_SPEF=$(CHECKS)/parasitics/$(SLOW_CORNER).spef CHECK_OUT=$(CHECKS)/clock_branches.list \
		openroad -threads 1 -no_splash -exit scripts/clock_branches.tcl > $(CHECKS)/clock_branches.log 2>&1
	$(PYTHON) scripts/clock_branches.py $(CHECKS)/clock_branches.list > $@
clock-branches: $(CHECKS)/clock_branches.txt
	@cat $<

check-clock-trunks: $(FINAL).def
	@mkdir -p $(CHECKS)
	$(PYTHON) signoff/checks/clock_trunks.py --def $< --lef $(CHECK_LEFS) --report $(CHECKS)/clock_trunks.txt

check-utilization: $(FINAL).def
	$(PYTHON) signoff/checks/utilization.py --def $< --lef $(CHECK_LEFS)

# simulation models: the kit's cells, and its srams without their access messages
CELL_MODELS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
SIM_MODELS = $(CELL_MODELS) $(foreach name,$(SRAM_NAMES),$(CHECKS)/models/$(name).v)
$(CHECKS)/models/%.v: $(SRAM_DIR)/verilog/%.v
	@mkdir -p $(@D)
	sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $< > $@

# file list for the simulator: $(call file_list,list,files)
file_list = mkdir -p $(dir $(1)) && printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= $(2) > $(1)

# scan flush on the final netlist, or on the stitched placement before there is one
SCAN_NETLIST = $(firstword $(wildcard $(FINAL).v) $(PLACED).v)
# $(call scan_flush,netlist,folder)
scan_flush = $(PYTHON) signoff/checks/scan_chains.py trace --netlist $(1) --record $(LOGS)/stitch.log --out $(2) && \
	$(call file_list,$(2)/files.f,+incdir+$(2) $(SIM_MODELS) $(1) signoff/checks/scan_tb.sv) && \
	$(call simulate,$(2)/files.f,scan_tb,$(2)/simulation.log) && \
	$(PYTHON) signoff/checks/scan_chains.py judge --out $(2) --log $(2)/simulation.log
check-scan: $(SCAN_NETLIST) $(OUT)/5_stitch.odb $(SIM_MODELS)
	$(call scan_flush,$(SCAN_NETLIST),$(CHECKS)/scan)

# four-state reset on the RTL and the synthesized netlist: $(call reset_run,name,files,folder)
reset_run = $(call file_list,$(3)/$(1).f,$(SIM_MODELS) $(2) signoff/checks/reset_tb.sv) && \
	$(call simulate,$(3)/$(1).f,reset_tb,$(3)/$(1).log) && \
	grep '^reset: ' $(3)/$(1).log | sed 's/^reset:/reset on $(1):/' && grep -q '^reset: PASS' $(3)/$(1).log
check-reset: $(OUT)/synth.v $(SIM_MODELS)
	$(call reset_run,rtl,$(VERILOG_FILES),$(CHECKS)/reset)
	$(call reset_run,synth,$(OUT)/synth.v,$(CHECKS)/reset)

# STEP_CLAMPS saturation and a clear meeting a count, on the RTL, by a bench that looks inside the counter
check-counter: $(SIM_MODELS)
	$(call file_list,$(CHECKS)/counter/files.f,$(SIM_MODELS) $(VERILOG_FILES) tb/step_clamps_tb.sv)
	$(call simulate_timed,$(CHECKS)/counter/files.f,step_clamps_tb,$(CHECKS)/counter/simulation.log)
	grep '^STEP_CLAMPS BENCH' $(CHECKS)/counter/simulation.log && grep -q '^STEP_CLAMPS BENCH PASS' $(CHECKS)/counter/simulation.log

# each check shown a fault that it must catch: $(call caught,fault,command)
caught = if $(2); then echo "signoff-scripts-faults: the $(1) went unnoticed"; exit 1; \
	else echo "signoff-scripts-faults: the $(1) was caught"; fi
signoff-scripts-faults: $(FINAL).def $(CHECKS)/parasitics/$(TYPICAL_CORNER).spef \
		$(CHECKS)/parasitics/$(SLOW_CORNER).spef $(SCAN_NETLIST) $(OUT)/5_stitch.odb $(OUT)/synth.v $(SIM_MODELS) $(MACRO_LEFS)
	rm -rf $(CHECKS)/faults && mkdir -p $(CHECKS)/faults

	$(PYTHON) signoff/checks/damage_def.py slow-clock --def $(FINAL).def --out $(CHECKS)/faults/delayed.def
	$(call clock_report,$(TYPICAL_CORNER),func,$(CHECKS)/faults/delayed.def,$(CHECKS)/faults/delayed.txt)
	$(call caught,slowed clock tree,$(PYTHON) signoff/checks/clock_slew.py $(CHECKS)/faults/delayed.txt > $(CHECKS)/faults/delayed_slew.txt)
	grep '^clock slew: FAIL, .* over 0.40 ns' $(CHECKS)/faults/delayed_slew.txt
	$(call caught,slowed clock tree,$(PYTHON) signoff/checks/clock_skew.py $(CHECKS)/faults/delayed.txt > $(CHECKS)/faults/delayed_skew.txt)
	grep '^FAIL .* clk skew .* is over 0.6 ns' $(CHECKS)/faults/delayed_skew.txt

	$(PYTHON) signoff/checks/damage_def.py weak-address --def $(FINAL).def --lef $(SC_LEF) --out $(CHECKS)/faults/weak_address.def
	$(call macro_report,$(SLOW_CORNER),func,$(CHECKS)/faults/weak_address.def,$(CHECKS)/faults/weak_address.txt)
	$(call caught,weak sram address driver,$(PYTHON) signoff/checks/macro_pins.py --runs 1 $(CHECKS)/faults/weak_address.txt \
		--lef $(MACRO_LEFS) > $(CHECKS)/faults/weak_address_pins.txt)
	grep '^macro pins: FAIL, .* over 0.10 ns' $(CHECKS)/faults/weak_address_pins.txt

	$(PYTHON) signoff/checks/damage_def.py strip-rule --def $(FINAL).def --out $(CHECKS)/faults/no_rule.def
	$(call caught,trunk without its rule,$(PYTHON) signoff/checks/clock_trunks.py --def $(CHECKS)/faults/no_rule.def \
		--lef $(CHECK_LEFS) --report $(CHECKS)/faults/no_rule.txt > $(CHECKS)/faults/no_rule.log)
	grep '^FLAG .*: no non-default rule' $(CHECKS)/faults/no_rule.log

	$(PYTHON) signoff/checks/cut_chain.py --netlist $(SCAN_NETLIST) --chain 3 --out $(CHECKS)/faults/cut.v
	$(call caught,cut scan chain,$(call scan_flush,$(CHECKS)/faults/cut.v,$(CHECKS)/faults/scan))
	grep '^scan chain 3: FAIL' $(CHECKS)/faults/scan/simulation.log

	mkdir -p $(CHECKS)/faults/reset && cp -r rtl $(CHECKS)/faults/reset/
	patch -s -d $(CHECKS)/faults/reset -p1 < tests/cases/reset_fault.patch
	$(call caught,register without reset,$(call reset_run,rtl,$(addprefix $(CHECKS)/faults/reset/,$(VERILOG_FILES)),$(CHECKS)/faults/reset))
	grep '^reset: FAIL, .* unknown control outputs' $(CHECKS)/faults/reset/rtl.log

	$(call caught,utilization over the limit,MAX_UTILIZATION=30 $(PYTHON) signoff/checks/utilization.py \
		--def $(FINAL).def --lef $(CHECK_LEFS) > $(CHECKS)/faults/utilization.txt)
	grep '^FAIL utilization: .* is over the routable 30%' $(CHECKS)/faults/utilization.txt

	$(MAKE) --no-print-directory equivalence-routed-faults

include flow/views.mk

# the step rule and fit settings tests on an earlier commit's RTL: each run must fail there at a check of the
# testbench, whose first error is printed, and pass on this tree's RTL
PREVIOUS_RTL ?= 4d237bb
PREVIOUS = $(OUT)/previous
REPAIR_RUNS = limitstep:1 limitstep:2 fitsettings:1 fitsettings:2 fitsettings:3 fitsettings:4 fitswitch:1 fitstaging:1 repairs:1
# one run of the bench: $(call bench_run,folder,rtl files,test,seed,name)
bench_run = $(call file_list,$(1)/$(5).f,$(CELL_MODELS) $(2) tb/jsc_tb.sv +test=$(3) +seed=$(4)) && \
	{ $(call simulate_timed,$(1)/$(5).f,jsc_tb,$(1)/$(5).log) || true; }
.PHONY: bench-previous
bench-previous:
	rm -rf $(PREVIOUS) && mkdir -p $(PREVIOUS)/current
	git archive $(PREVIOUS_RTL) rtl | tar -x -C $(PREVIOUS)
	@status=0; for run in $(REPAIR_RUNS); do \
		test=$${run%:*}; seed=$${run#*:}; name=$${test}_$$seed; \
		$(call bench_run,$(PREVIOUS),$(PREVIOUS)/rtl/*.sv,$$test,$$seed,$$name); \
		first=$$(grep -m1 '^ERROR [0-9.]* ns ' $(PREVIOUS)/$$name.log || true); \
		if grep -q "^case tests/cases/$$name:" $(PREVIOUS)/$$name.log && grep -q '^BENCH FAIL' $(PREVIOUS)/$$name.log \
				&& [ -n "$$first" ]; then \
			echo "bench-previous: $$name fails on $(PREVIOUS_RTL): $$first"; \
		else \
			echo "bench-previous: $$name does not fail on $(PREVIOUS_RTL) at a check, see $(PREVIOUS)/$$name.log"; status=1; \
		fi; \
		$(call bench_run,$(PREVIOUS)/current,$(VERILOG_FILES),$$test,$$seed,$$name); \
		if grep -q "^case tests/cases/$$name:" $(PREVIOUS)/current/$$name.log \
				&& grep -q '^BENCH PASS' $(PREVIOUS)/current/$$name.log \
				&& ! grep -q '^ERROR\|^BENCH FAIL' $(PREVIOUS)/current/$$name.log; then \
			echo "bench-previous: $$name passes on the working tree"; \
		else \
			echo "bench-previous: $$name does not pass on the working tree, see $(PREVIOUS)/current/$$name.log"; status=1; \
		fi; \
	done; \
	if [ $$status = 0 ]; then \
		echo "bench-previous: all $(words $(REPAIR_RUNS)) runs fail on $(PREVIOUS_RTL) and pass on the working tree"; \
	fi; \
	exit $$status
