# functional ECO 1 on release 1.3's routed database: STEP_CLAMPS and the identifier of release 1.4
ECO = build/eco1
ECO_SOURCE = $(ECO)/source
ECO_LOGS = $(ECO)/logs
ECO_REPORTS = $(ECO)/reports
ECO_STAMPS = $(ECO)/stamps
ECO_PATCHES = eco/step_clamps_rtl.patch eco/step_clamps_bench.patch
ECO_VERILOG := $(addprefix $(ECO_SOURCE)/,$(VERILOG_FILES))
ECO_FINAL = $(ECO)/$(DESIGN_NAME)_final

.PHONY: eco eco-source eco-synth eco-signoff eco-scripts eco-equivalence eco-counter-bench

# a stage of the ECO is remade when the contents of its inputs change: $(call eco_inputs,STAGE,FILES)
define eco_inputs
$(ECO_STAMPS)/eco_$(1).hash: $(2) FORCE
	@mkdir -p $$(@D) $(ECO_LOGS) $(ECO_REPORTS)
	@sha256sum $(2) > $$@.new
	@printf '%s\n' $(foreach name,$(SETTINGS),'$(name)=$($(name))') >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# patched copy of the sources, its design description pointed at the copy, and its cases generated
ECO_COPIED = rtl tb model tests design.json
$(eval $(call eco_inputs,source,$(VERILOG_FILES) tb/jsc_tb.sv $(wildcard model/*.py) tests/gen_cases.py design.json \
	$(ECO_PATCHES) scripts/relocate_design.py))
$(ECO_SOURCE)/design.json: $(ECO_STAMPS)/eco_source.hash
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_COPIED) $(ECO_SOURCE)/
	rm -f $(ECO_SOURCE)/tests/cases/*.hex
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SOURCE) < $$patch; done
	$(PYTHON) scripts/relocate_design.py $(ECO_SOURCE)/design.json $(ECO_SOURCE)
	$(PYTHON) $(ECO_SOURCE)/tests/gen_cases.py --out $(ECO_SOURCE)/tests/cases > $(ECO_LOGS)/cases.log
eco-source: $(ECO_SOURCE)/design.json

# synthesis of the patched RTL, which sign-off compares the ECO netlist with
$(eval $(call eco_inputs,synth,$(ECO_SOURCE)/design.json tools/synth.tcl flow/config.mk $(SDC_INPUTS) $(MACRO_LIB_FILES) $(MACRO_LEFS)))
$(ECO)/synth.v: export VERILOG_FILES = $(ECO_VERILOG)
$(ECO)/synth.v: export SYNTH_NETLIST = $(ECO)/synth.v
$(ECO)/synth.v: export SYNTH_STAGES = $(ECO)/synth_stages
$(ECO)/synth.v: export SYNTH_STAT = $(ECO_REPORTS)/synth_stat.txt
$(ECO)/synth.v: export SYNTH_TIMING = $(ECO_REPORTS)/synth_timing.txt
$(ECO)/synth.v: $(ECO_STAMPS)/eco_synth.hash
	rm -rf $(SYNTH_STAGES)
	$(call synthesize,$(ECO_LOGS)/synth.log)
eco-synth: $(ECO)/synth.v

# netlist of the change alone, whose cells the ECO stage adds
$(eval $(call eco_inputs,change,eco/step_clamps_change.sv eco/step_clamps_change.sdc rtl/ghost_counter.sv tools/synth.tcl \
	flow/config.mk $(MACRO_LIB_FILES) $(MACRO_LEFS)))
# the names are set in the recipe, since the kit's paths follow the design's name
$(ECO)/change.v: $(ECO_STAMPS)/eco_change.hash
	rm -rf $(ECO)/change_stages
	DESIGN_NAME=step_clamps_change VERILOG_FILES="eco/step_clamps_change.sv rtl/ghost_counter.sv" \
		SDC_FILE=eco/step_clamps_change.sdc SYNTH_NETLIST=$@ SYNTH_STAGES=$(ECO)/change_stages \
		SYNTH_STAT=$(ECO_REPORTS)/change_stat.txt SYNTH_TIMING=$(ECO_REPORTS)/change_timing.txt \
		$(call synthesize,$(ECO_LOGS)/change.log)

# site of the change's cluster, from the release's routed wires
$(eval $(call eco_inputs,site,$(FINAL).def scripts/eco_site.py $(MACRO_LEFS)))
$(ECO)/site.tcl: $(ECO_STAMPS)/eco_site.hash
	$(PYTHON) scripts/eco_site.py --def $(FINAL).def --macro-lef $(MACRO_LEFS) \
		--near 'u_registers\.u_file\.access_rdata\\\[\d+\\\]\$$' --out $@ > $(ECO_LOGS)/site.log

# the ECO stage on the routed database
$(eval $(call eco_inputs,layout,$(OUT)/9_route.odb $(ECO)/change.v $(ECO)/site.tcl flow/eco_step_clamps.tcl $(ECO_REPAIR_TCL) \
	$(TRUNK_ROUTING_TCL) scripts/pin_vias.py signoff/checks/clock_trunks.py $(ROUTE_INPUTS)))
$(ECO)/9_eco.odb $(ECO_FINAL).def $(ECO_FINAL).v &: export INPUT_ODB = $(OUT)/9_route.odb
$(ECO)/9_eco.odb $(ECO_FINAL).def $(ECO_FINAL).v &: export ECO_NETLIST = $(ECO)/change.v
$(ECO)/9_eco.odb $(ECO_FINAL).def $(ECO_FINAL).v &: export ECO_SITE = $(ECO)/site.tcl
$(ECO)/9_eco.odb $(ECO_FINAL).def $(ECO_FINAL).v &: export ECO_SCAN_RECORD = $(ECO_LOGS)/stitch.log
$(ECO)/9_eco.odb $(ECO_FINAL).def $(ECO_FINAL).v &: export REPORT_DIR = $(ECO_REPORTS)
$(ECO)/9_eco.odb $(ECO_FINAL).def $(ECO_FINAL).v &: export OUTPUT_ODB = $(ECO)/9_eco.odb
$(ECO)/9_eco.odb $(ECO_FINAL).def $(ECO_FINAL).v &: export OUTPUT_DEF = $(ECO_FINAL).def
$(ECO)/9_eco.odb $(ECO_FINAL).def $(ECO_FINAL).v &: export OUTPUT_NETLIST = $(ECO_FINAL).v
$(ECO)/9_eco.odb $(ECO_FINAL).def $(ECO_FINAL).v &: $(ECO_STAMPS)/eco_layout.hash
	$(call layout,flow/eco_step_clamps.tcl,$(ECO_LOGS)/eco.log)

# stream out and pictures
$(eval $(call eco_inputs,gds,$(ECO_FINAL).def flow/gds.py $(GDS_FILES) $(PLATFORM_DIR)/$(PLATFORM).lyt $(MACRO_LEFS)))
$(ECO_FINAL).gds: $(ECO_STAMPS)/eco_gds.hash
	$(PYTHON) flow/gds.py --def $(ECO_FINAL).def --lyt $(PLATFORM_DIR)/$(PLATFORM).lyt \
		--lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) --gds $(GDS_FILES) --top $(DESIGN_NAME) \
		--technology $(ECO_FINAL).lyt --out $@ > $(ECO_LOGS)/gds.log 2>&1

$(eval $(call eco_inputs,picture,$(ECO_FINAL).def flow/picture.tcl flow/picture_view.tcl))
$(ECO_FINAL).png: export PICTURE_DEF = $(ECO_FINAL).def
$(ECO_FINAL).png: export PICTURE_PNG = $@
$(ECO_FINAL).png: export PICTURE_RESOLUTION = 2.5
$(ECO_FINAL).png: $(ECO_STAMPS)/eco_picture.hash
	QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -exit flow/picture.tcl > $(ECO_LOGS)/picture.log 2>&1

# the change's cells highlighted round their area
$(eval $(call eco_inputs,cells_picture,$(ECO_FINAL).def flow/picture_eco.tcl flow/picture_eco_view.tcl))
$(ECO)/eco_cells.png: export PICTURE_DEF = $(ECO_FINAL).def
$(ECO)/eco_cells.png: export PICTURE_PNG = $@
$(ECO)/eco_cells.png: export PICTURE_RESOLUTION = 1.5
$(ECO)/eco_cells.png: export PICTURE_CELLS = u_timing.add_limited* u_timing.u_step_clamps.* u_registers.u_file.clear_step_clamps* eco_step_clamps.*
$(ECO)/eco_cells.png: $(ECO_STAMPS)/eco_cells_picture.hash
	QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -exit flow/picture_eco.tcl > $(ECO_LOGS)/cells_picture.log 2>&1

eco: $(ECO_FINAL).gds $(ECO_FINAL).png $(ECO)/eco_cells.png $(ECO)/synth.v

# sign-off of the ECO layout
eco-signoff: eco
	signoff run signoff/jsc_eco1.toml

# own checks on the ECO layout: the release's rules, pointed at the ECO's files, which are never remade from stages
# that the ECO does not have
ECO_CHECK_VARS = OUT=$(ECO) CHECKS=$(ECO)/checks SIGNOFF_OUT=build/signoff/jsc-eco1 VERILOG_FILES="$(ECO_VERILOG)" \
	-o $(ECO_FINAL).def -o $(ECO_FINAL).v -o $(ECO)/synth.v -o $(ECO)/5_stitch.odb
ECO_OWN_CHECKS = check-clock-slew check-clock-skew check-clock-trunks check-scan check-reset check-utilization eol-setup
eco-scripts: eco
	@failed=; for check in $(ECO_OWN_CHECKS); do $(MAKE) --no-print-directory $(ECO_CHECK_VARS) $$check || failed="$$failed $$check"; done; \
	$(MAKE) --no-print-directory eco-equivalence || failed="$$failed eco-equivalence"; \
	$(MAKE) --no-print-directory eco-counter-bench || failed="$$failed eco-counter-bench"; \
	if [ -n "$$failed" ]; then echo "eco-scripts: failed:$$failed"; exit 1; fi; \
	echo "eco-scripts: all $(words $(ECO_OWN_CHECKS) eco-equivalence eco-counter-bench) passed"

# the ECO netlist against the patched RTL, scan held off
$(eval $(call eco_inputs,equivalence,$(ECO_FINAL).v $(ECO)/synth.v tools/equivalence.sh scripts/drop_port.py))
$(ECO)/equivalence.pass: $(ECO_STAMPS)/eco_equivalence.hash
	VERILOG_FILES="$(ECO_VERILOG)" SYNTH_STAGES=$(ECO)/synth_stages \
		$(call equivalence,$(ECO_FINAL).v,$(ECO)/equivalence,$(ECO_LOGS)/equivalence.log,scan)
	touch $@
eco-equivalence: $(ECO)/equivalence.pass

# saturation and a clear meeting a count, on the patched RTL, by a bench that looks inside the counter
ECO_COUNTER_BENCH = $(ECO)/checks/counter_bench
eco-counter-bench: $(ECO_SOURCE)/design.json $(SIM_MODELS)
	$(call file_list,$(ECO_COUNTER_BENCH)/files.f,$(SIM_MODELS) $(ECO_VERILOG) $(ECO_SOURCE)/tb/jsc_tb.sv \
		$(ECO_SOURCE)/tb/step_clamps_tb.sv)
	$(call simulate_timed,$(ECO_COUNTER_BENCH)/files.f,step_clamps_tb,$(ECO_COUNTER_BENCH)/simulation.log)
	grep -q '^STEP_CLAMPS BENCH PASS' $(ECO_COUNTER_BENCH)/simulation.log
	@echo "eco-counter-bench: passed"
