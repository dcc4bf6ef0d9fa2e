# hand-off views and their checks
VIEWS = $(OUT)/views
VIEW_WORK = $(OUT)/views_work
VIEW_LOGS = $(LOGS)/views
VIEW_REPORTS = $(REPORTS)/views
VIEW_CORNERS = $(SLOW_CORNER) $(TYPICAL_CORNER) $(FAST_CORNER)
VIEW_MODES = func shift
VIEW = $(VIEWS)/$(DESIGN_NAME)
ROUTED = $(OUT)/9_route.odb
NOMINAL_TECH_LEF = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
VIEW_PYTHON = scripts/views/geometry.py scripts/views/lefdef.py
# the model's port checks against flat timing of the layout, in ns; with the outputs compared on their own
# flat run and gate inputs timed one at a time, what is left is the model's own error, up to 9.1 ps on an
# output's setup at the slow corner
LIBERTY_TOLERANCE = 0.025

VIEW_FILES = $(VIEW).gds $(VIEW).lef $(VIEW).v $(VIEW)_physical.v \
	$(foreach corner,$(VIEW_CORNERS),$(VIEW)_$(corner).lib $(VIEW)_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),$(VIEW)_$(mode).sdc)
VIEW_CHECKS = $(VIEW_REPORTS)/lef.pass $(VIEW_REPORTS)/netlist.pass \
	$(foreach corner,$(VIEW_CORNERS),$(VIEW_REPORTS)/liberty_$(corner).pass $(VIEW_REPORTS)/spef_$(corner).pass) \
	$(foreach mode,$(VIEW_MODES),$(VIEW_REPORTS)/sdc_$(mode).pass)

.PHONY: views views-faults eol-setup excerpts
views: $(VIEW_FILES) $(VIEW_CHECKS)
	@cat $(VIEW_CHECKS:.pass=.txt) | grep -E '^(lef|netlist|liberty|spef|sdc)\b'

# a view's own folder, log folder and report folder
view_folders = mkdir -p $(VIEWS) $(VIEW_WORK) $(VIEW_LOGS) $(VIEW_REPORTS)

# layout
$(VIEW).gds: $(FINAL).gds
	@$(view_folders)
	cp $< $@

# abstract of the L; the notch is found in the database and left free of obstructions
$(VIEW).lef: $(ROUTED) flow/views/abstract.tcl flow/views/read_corner.tcl scripts/views/shape_lef.py $(VIEW_PYTHON)
	@$(view_folders)
	VIEW_ODB=$< VIEW_LIB_FILES="$(SLOW_LIB_FILES)" VIEW_ABSTRACT=$(VIEW_WORK)/abstract.lef VIEW_NOTCH=$(VIEW_WORK)/notch.txt \
		$(call layout,flow/views/abstract.tcl,$(VIEW_LOGS)/abstract.log)
	$(PYTHON) scripts/views/shape_lef.py --abstract $(VIEW_WORK)/abstract.lef --notch $(VIEW_WORK)/notch.txt \
		--tech-lef $(TECH_LEF) --out $@ > $(VIEW_LOGS)/shape_lef.log

# netlists with and without the physical-only cells
$(VIEW).v $(VIEW)_physical.v &: $(ROUTED) flow/views/netlist.tcl flow/views/read_corner.tcl
	@$(view_folders)
	VIEW_ODB=$< VIEW_LIB_FILES="$(SLOW_LIB_FILES)" VIEW_NETLIST=$(VIEW).v VIEW_PHYSICAL_NETLIST=$(VIEW)_physical.v \
		$(call layout,flow/views/netlist.tcl,$(VIEW_LOGS)/netlist.log)

# parasitics as sign-off extracts them, from the DEF of the final database with the kit's cut resistances
$(VIEW)_%.spef: $(FINAL).def flow/views/spef.tcl
	@$(view_folders)
	VIEW_DEF=$< VIEW_RC_RULES=$(RC_RULES).$(RC_$*).calibre VIEW_SPEF=$@ NOMINAL_TECH_LEF=$(NOMINAL_TECH_LEF) \
		openroad -threads $(THREADS) -no_splash -exit flow/views/spef.tcl > $(VIEW_LOGS)/spef_$*.log 2>&1

# constraints by mode, with the port budgets taken on the built tree at the slow corner
$(VIEW)_%.sdc: $(ROUTED) $(VIEW)_$(SLOW_CORNER).spef flow/views/sdc.tcl flow/views/read_corner.tcl constraints/%.sdc $(SDC_INPUTS)
	@$(view_folders)
	VIEW_ODB=$< VIEW_SPEF=$(VIEW)_$(SLOW_CORNER).spef VIEW_MODE=$* VIEW_SDC=$@ VIEW_LIB_FILES="$(SLOW_LIB_FILES)" \
		SIGNOFF_CORNER=$(SLOW_CORNER) SIGNOFF_ROLE=slow $(call layout,flow/views/sdc.tcl,$(VIEW_LOGS)/sdc_$*.log)

# timing models in function mode, one corner a session, with the corner's derates
$(VIEW)_%.lib: $(ROUTED) $(VIEW)_%.spef $(VIEW)_func.sdc flow/views/liberty.tcl flow/views/read_corner.tcl $(SDC_INPUTS) \
		$(VIEW_TIMING_TCL)
	@$(view_folders)
	VIEW_ODB=$< VIEW_SPEF=$(VIEW)_$*.spef VIEW_SDC=$(VIEW)_func.sdc VIEW_LIBERTY=$@ \
		VIEW_LIB_FILES="$(CORNER_LIBS_$(ROLE_$*))" SIGNOFF_CORNER=$* SIGNOFF_ROLE=$(ROLE_$*) \
		$(call layout,flow/views/liberty.tcl,$(VIEW_LOGS)/liberty_$*.log)

# checks

$(VIEW_REPORTS)/lef.pass: $(VIEW).lef $(FINAL).def scripts/views/check_lef.py $(VIEW_PYTHON)
	$(PYTHON) scripts/views/check_lef.py --lef $< --def $(FINAL).def --tech-lef $(TECH_LEF) --report $(@:.pass=.txt)
	touch $@

$(VIEW_REPORTS)/netlist.pass: $(VIEW).v $(VIEW)_physical.v scripts/views/check_netlist.py
	$(PYTHON) scripts/views/check_netlist.py --logical $(VIEW).v --physical $(VIEW)_physical.v --lef $(SC_LEF) $(MACRO_LEFS) \
		--report $(@:.pass=.txt)
	touch $@

# the timer reads each SPEF with no net of two pins or more left without parasitics: $(call check_spef,spef,corner,report)
check_spef = VIEW_DEF=$(FINAL).def VIEW_SPEF=$(strip $(1)) VIEW_LIB_FILES="$(CORNER_LIBS_$(ROLE_$(strip $(2))))" \
	VIEW_REPORT=$(strip $(3)) openroad -threads $(THREADS) -no_splash -exit flow/views/check_spef.tcl > $(3:.txt=.log) 2>&1 && \
	grep -q '^spef .*: PASS' $(3)
$(VIEW_REPORTS)/spef_%.pass: $(VIEW)_%.spef $(FINAL).def flow/views/check_spef.tcl flow/views/read_corner.tcl
	$(call check_spef,$<,$*,$(@:.pass=.txt))
	touch $@

# each mode's SDC read on the layout with nothing left unmatched: $(call check_sdc,sdc,log)
check_sdc = VIEW_DEF=$(FINAL).def VIEW_SDC=$(1) VIEW_LIB_FILES="$(SLOW_LIB_FILES)" \
	openroad -threads $(THREADS) -no_splash -exit flow/views/check_sdc.tcl > $(2) 2>&1 && \
	$(call unmatched_constraints,$(2)) && grep -q '^sdc .* read: ' $(2)
$(VIEW_REPORTS)/sdc_%.pass: $(VIEW)_%.sdc $(FINAL).def flow/views/check_sdc.tcl flow/views/read_corner.tcl
	$(call check_sdc,$<,$(@:.pass=.log))
	echo "sdc $(notdir $<): PASS, $$(grep -c '^set_' $<) commands read on the layout with no object unmatched" > $(@:.pass=.txt)
	touch $@

# each model's port checks against flat timing of the layout, with port delays counted from the clock ports
$(VIEW_WORK)/wrapper.v: $(VIEW).v scripts/views/check_liberty.py
	$(PYTHON) scripts/views/check_liberty.py wrapper --netlist $< --out $@
$(VIEW_WORK)/ports_func.sdc: $(VIEW)_func.sdc scripts/views/check_liberty.py
	$(PYTHON) scripts/views/check_liberty.py sdc --sdc $< --out $@
.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(VIEW_WORK)/slack_flat_$(corner).txt $(VIEW_WORK)/slack_outputs_$(corner).txt)
# $(call flat_slack,corner,report,net derate)
flat_slack = VIEW_SIDE=flat VIEW_DEF=$(FINAL).def VIEW_SPEF=$(VIEW)_$(1).spef VIEW_SDC=$(VIEW_WORK)/ports_func.sdc \
	VIEW_REPORT=$(2) VIEW_NET_DERATE=$(3) VIEW_LIB_FILES="$(CORNER_LIBS_$(ROLE_$(1)))" SIGNOFF_CORNER=$(1) \
	SIGNOFF_ROLE=$(ROLE_$(1)) openroad -threads $(THREADS) -no_splash -exit flow/views/port_slack.tcl \
	> $(VIEW_LOGS)/$(notdir $(2:.txt=.log)) 2>&1
$(VIEW_WORK)/slack_flat_%.txt: $(FINAL).def $(VIEW)_%.spef $(VIEW_WORK)/ports_func.sdc flow/views/port_slack.tcl $(SDC_INPUTS)
	$(call flat_slack,$*,$@,)
# the model's delay arcs take the top's cell derate on the block's nets too, so outputs have their own flat run
$(VIEW_WORK)/slack_outputs_%.txt: $(FINAL).def $(VIEW)_%.spef $(VIEW_WORK)/ports_func.sdc flow/views/port_slack.tcl $(SDC_INPUTS)
	$(call flat_slack,$*,$@,cell)
# $(call model_slack,liberty,report)
model_slack = VIEW_SIDE=model VIEW_LEF=$(VIEW).lef VIEW_LIBERTY=$(1) VIEW_WRAPPER=$(VIEW_WORK)/wrapper.v \
	VIEW_SDC=$(VIEW_WORK)/ports_func.sdc VIEW_REPORT=$(2) \
	openroad -threads $(THREADS) -no_splash -exit flow/views/port_slack.tcl > $(2:.txt=.log) 2>&1
# $(call compare_liberty,corner,model slacks,report[,flat slacks of the outputs])
compare_liberty = $(PYTHON) scripts/views/check_liberty.py compare --sdc $(VIEW_WORK)/ports_func.sdc \
	--flat $(VIEW_WORK)/slack_flat_$(1).txt --flat-outputs $(or $(4),$(VIEW_WORK)/slack_outputs_$(1).txt) \
	--model $(2) --corner $(1) --tolerance $(LIBERTY_TOLERANCE) --report $(3)
$(VIEW_REPORTS)/liberty_%.pass: $(VIEW)_%.lib $(VIEW).lef $(VIEW_WORK)/wrapper.v $(VIEW_WORK)/slack_flat_%.txt \
		$(VIEW_WORK)/slack_outputs_%.txt flow/views/port_slack.tcl scripts/views/check_liberty.py
	$(call model_slack,$<,$(VIEW_WORK)/slack_model_$*.txt)
	$(call compare_liberty,$*,$(VIEW_WORK)/slack_model_$*.txt,$(@:.pass=.txt))
	touch $@

# each check shown a damaged copy that it must refuse: $(call view_fault,fault,command)
VIEW_FAULTS = $(VIEW_WORK)/faults
view_fault = if $(2); then echo "views-faults: the $(1) went unnoticed"; exit 1; \
	else echo "views-faults: the $(1) was caught"; fi
views-faults: $(VIEW_FILES) $(VIEW_WORK)/wrapper.v $(VIEW_WORK)/slack_flat_$(SLOW_CORNER).txt \
		$(VIEW_WORK)/slack_outputs_$(SLOW_CORNER).txt
	rm -rf $(VIEW_FAULTS) && mkdir -p $(VIEW_FAULTS)

	$(PYTHON) scripts/views/damage.py lef-move-pin $(VIEW).lef $(VIEW_FAULTS)/moved_pin.lef
	$(call view_fault,pin on another side,$(PYTHON) scripts/views/check_lef.py --lef $(VIEW_FAULTS)/moved_pin.lef \
		--def $(FINAL).def --tech-lef $(TECH_LEF) --report $(VIEW_FAULTS)/moved_pin.txt > $(VIEW_FAULTS)/moved_pin.log)
	grep '^FAIL pin .*: on .* in the LEF, on .* in the DEF' $(VIEW_FAULTS)/moved_pin.log
	$(PYTHON) scripts/views/damage.py lef-notch-obstruction $(VIEW).lef $(VIEW_FAULTS)/notch.lef --notch $(VIEW_WORK)/notch.txt
	$(call view_fault,obstruction in the notch,$(PYTHON) scripts/views/check_lef.py --lef $(VIEW_FAULTS)/notch.lef \
		--def $(FINAL).def --tech-lef $(TECH_LEF) --report $(VIEW_FAULTS)/notch.txt > $(VIEW_FAULTS)/notch.log)
	grep '^FAIL met3: 1 obstructions in the notch' $(VIEW_FAULTS)/notch.log

	$(PYTHON) scripts/views/damage.py liberty-scale-arc $(VIEW)_$(SLOW_CORNER).lib $(VIEW_FAULTS)/scaled.lib
	$(call model_slack,$(VIEW_FAULTS)/scaled.lib,$(VIEW_FAULTS)/slack_scaled.txt)
	$(call view_fault,scaled setup arc,$(call compare_liberty,$(SLOW_CORNER),$(VIEW_FAULTS)/slack_scaled.txt,$(VIEW_FAULTS)/scaled.txt) \
		> $(VIEW_FAULTS)/scaled.log)
	grep '^FAIL .* setup: model .* against layout' $(VIEW_FAULTS)/scaled.log
	touch $(VIEW_FAULTS)/slack_empty.txt
	$(call view_fault,empty flat run of the outputs,$(call compare_liberty,$(SLOW_CORNER),$(VIEW_FAULTS)/slack_scaled.txt,$(VIEW_FAULTS)/empty.txt,$(VIEW_FAULTS)/slack_empty.txt) \
		> $(VIEW_FAULTS)/empty.log)
	grep '^liberty .*: FAIL, no layout outputs slacks in ' $(VIEW_FAULTS)/empty.log

	$(PYTHON) scripts/views/damage.py netlist-drop $(VIEW).v $(VIEW_FAULTS)/dropped.v
	$(call view_fault,logical instance left out,$(PYTHON) scripts/views/check_netlist.py --logical $(VIEW_FAULTS)/dropped.v \
		--physical $(VIEW)_physical.v --lef $(SC_LEF) $(MACRO_LEFS) --report $(VIEW_FAULTS)/dropped.txt > $(VIEW_FAULTS)/dropped.log)
	grep '^FAIL .* is missing from the logical netlist' $(VIEW_FAULTS)/dropped.log
	$(PYTHON) scripts/views/damage.py netlist-fill $(VIEW).v $(VIEW_FAULTS)/filled.v
	$(call view_fault,fill cell left in,$(PYTHON) scripts/views/check_netlist.py --logical $(VIEW_FAULTS)/filled.v \
		--physical $(VIEW)_physical.v --lef $(SC_LEF) $(MACRO_LEFS) --report $(VIEW_FAULTS)/filled.txt > $(VIEW_FAULTS)/filled.log)
	grep '^FAIL .* is physical-only' $(VIEW_FAULTS)/filled.log

	$(PYTHON) scripts/views/damage.py spef-drop-net $(VIEW)_$(SLOW_CORNER).spef $(VIEW_FAULTS)/dropped.spef
	$(call view_fault,net without parasitics,$(call check_spef,$(VIEW_FAULTS)/dropped.spef,$(SLOW_CORNER),$(VIEW_FAULTS)/dropped_spef.txt))
	grep '^spef .*: FAIL, .* 1 of them unannotated' $(VIEW_FAULTS)/dropped_spef.txt

	$(PYTHON) scripts/views/damage.py sdc-rename $(VIEW)_func.sdc $(VIEW_FAULTS)/renamed.sdc
	$(call view_fault,constraint on no port,$(call check_sdc,$(VIEW_FAULTS)/renamed.sdc,$(VIEW_FAULTS)/renamed.log))
	grep 'not found' $(VIEW_FAULTS)/renamed.log

# end-of-life setup at the slow corner, on sign-off's own parasitics, run after the sign-off command
SIGNOFF_OUT = build/signoff/$(DESIGN_NAME)
EOL_REPORTS = $(foreach mode,$(CHECK_MODES),$(CHECKS)/eol/$(mode)_$(SLOW_CORNER).txt)
$(CHECKS)/eol/%_$(SLOW_CORNER).txt: $(FINAL).def $(SIGNOFF_OUT)/parasitics/$(SLOW_CORNER).spef signoff/checks/eol_setup.tcl \
		constraints/%.sdc $(SDC_INPUTS)
	@mkdir -p $(@D)
	SIGNOFF_CORNER=$(SLOW_CORNER) SIGNOFF_ROLE=slow CHECK_MODE=$* CHECK_DEF=$< \
		CHECK_SPEF=$(SIGNOFF_OUT)/parasitics/$(SLOW_CORNER).spef CHECK_OUT=$@ \
		openroad -threads $(THREADS) -no_splash -exit signoff/checks/eol_setup.tcl > $(@:.txt=.log) 2>&1
eol-setup: $(EOL_REPORTS)
	@grep -H '^setup: ' $^
OWN_CHECKS += eol-setup

# excerpts of the end-of-life and trunk reports for the run records
EXCERPT_LAYOUT ?= $(error name the layout, as EXCERPT_LAYOUT="run ... at commit ..., sign-off run ...")
excerpts: $(EOL_REPORTS) $(CHECKS)/clock_trunks.txt
	$(PYTHON) scripts/excerpt.py --layout "$(EXCERPT_LAYOUT)" --eol $(EOL_REPORTS) --trunks $(CHECKS)/clock_trunks.txt \
		--signoff $(SIGNOFF_OUT) --out runs
