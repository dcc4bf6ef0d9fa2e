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

.PHONY: all synth floorplan pdn scan place stitch dplace picture equivalence early check-floorplan ci-flow ci \
	corner-ratio clean FORCE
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
$(eval $(call inputs,dplace,$(OUT)/5_stitch.odb flow/dplace.tcl scripts/timing_triage.py $(SDC_INPUTS) $(KIT_READ) flow/config.mk))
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
