export DESIGN_NAME = jsc
export PLATFORM = sky130hd
export VERILOG_FILES = $(sort $(wildcard rtl/*.sv))
export SDC_FILE = constraints/flow.sdc
export MODE_SDC_FILES = constraints/func.sdc constraints/shift.sdc

# kit
export PLATFORM_DIR = $(FLOW_HOME)/platforms/sky130hd
export TECH_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
export SC_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
export CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
export SRAM_NAMES = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
export SLOW_CORNER = ss_100C_1v60
export TYPICAL_CORNER = tt_025C_1v80
export FAST_CORNER = ff_n40C_1v95
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__$(SLOW_CORNER).lib
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__$(FAST_CORNER).lib
export TYPICAL_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__$(TYPICAL_CORNER).lib
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
export SET_RC_TCL = $(PLATFORM_DIR)/setRC.tcl
export TRACKS_TCL = $(PLATFORM_DIR)/make_tracks.tcl

# run-time copies of the sram views: Liberty without the 0.04 ns pin limit, LEF with antenna gate area
export KIT_DIR = build/$(DESIGN_NAME)/kit
export MACRO_LIB_FILES = $(foreach name,$(SRAM_NAMES),$(KIT_DIR)/$(name)_TT_1p8V_25C.lib)
export MACRO_LEFS = $(foreach name,$(SRAM_NAMES),$(KIT_DIR)/$(name).lef)

# cells kept out of synthesis and repair
# latches and the plain clock gate have no scan twin, and the enable flops would become sedfxtp,
# which costs a scan path 0.4 ns; probe, isolation, level-shifter and keep-alive cells serve other supplies
# and2_0 breaks npc.2 against the cell on its left (o21ai_0, o21ai_1, decap_12): all 17 markers of run sf2
export DONT_USE_CELLS = \
    sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__dlclkp_* \
    sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_* sky130_fd_sc_hd__sedf* \
    sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_* \
    sky130_fd_sc_hd__and2_0
# synthesis maps to plain flops, which the flow swaps for their scan twins after the floorplan
export SYNTH_DONT_USE_CELLS = $(DONT_USE_CELLS) sky130_fd_sc_hd__sdf*

# floorplan
export CORE_UTILIZATION = 46
# a final utilization of 68% routed clean on met1 to met4, 74% did not
export MAX_UTILIZATION = 68
export DIE_ASPECT_RATIO = 1.6
export CORE_MARGIN = 10
# the outline is built for this share of the free core, and grown until the macros fit
export OUTLINE_UTILIZATION = 40
# routing room beside each side of a macro, by the pins on that side: the read side's room holds one row or
# column of capture registers and carries the read data along the side, the write side's carries the data and
# mask buses, and the short sides have ten pins or fewer
export MACRO_HALO_READ = 30
export MACRO_HALO_WRITE = 25
export MACRO_HALO_SHORT = 24
# the architecture arrangement only: share of the west wing's spare width that goes to the input strip west of lane 0
export INPUT_STRIP_SHARE = 0.25
# macro arrangement (floorplan.py lists each one's smallest legal outline): lane 0 and the templates in a west
# column, the bins against the notch, lanes 1 and 2 as turned pairs along the north band
export FLOORPLAN_ARRANGEMENT = column
# the input strip between the west edge and the column, and the register port's gap between lanes 1 and 2
export INPUT_STRIP = 20
export REGISTER_PORT_GAP = 60
# trials at the locked outline only (runs q1 to q3): snap room across a macro, extra room between the west
# column and the band, the metrology pins under lane 0 (under) or with the sample input (input), and placement
# blockages between the band's read sides (1)
export MACRO_SNAP_ACROSS = 7.0
export BAND_WEST_GAP = 0
export METROLOGY_PINS = input
export READ_CHANNEL_BLOCKAGE = 0
# each region is sized so that its cells take this share of it at synthesis
export REGION_DENSITY = 45
export PLACE_SITE = unithd
# rows stay this far from macros, so the rail beside a macro meets a met4 strap before the grid's halo ends it
export MACRO_ROW_HALO = 4
export TAP_CELL_NAME = sky130_fd_sc_hd__tapvpwrvgnd_1
export TAP_DISTANCE = 14

# power grid
export PDN_RAIL_WIDTH = 0.48
export PDN_STRAP_WIDTH = 1.6
# twice the kit's pitch: rail drop allows far more, and every channel with rows still meets a strap of each supply
export PDN_MET4_PITCH = 54.28
export PDN_MET5_PITCH = 27.2
export PDN_MET5_OFFSET = 13.6
export MACRO_GRID_HALO = 2
# a turned macro's own met5 pair lands midway between two core straps when its bottom edge sits this far above one
export PDN_TURNED_OFFSET = 2.87
# a turned sram's ground stripe is centred 2.23 um above its bottom edge, its power stripe 3.4 um above that
export PDN_TURNED_GROUND_CENTRE = 2.23
export PDN_TURNED_SPACING = 1.8

# placement
export PLACE_DENSITY = 0.60
export GPL_ROUTABILITY_DRIVEN = 0
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3
export ROUTING_LAYER_ADJUSTMENTS = met1 0.45 met2 0.35 met3 0.1 met4 0.1

# repair and reports
export TNS_END_PERCENT = 100
export REPORT_PATHS = 1000

# trees built ahead of the repairs, by name and source cell or port
export FANOUT_TREES = reset u_core_reset.u_test_mux scan_enable scan_en
# at most this many loads to a leaf buffer, all within this span in um
export FANOUT_TREE_SINKS = 32
export FANOUT_TREE_SPAN = 150
# most wire in um from an upper buffer to its loads, summed as a star, since 2000 um gave 0.64 ns of slew
export FANOUT_TREE_REACH = 1200
# a branch longer than this in um gets repeaters, since a lone 1.9 mm branch reached 0.8 ns of slew, and a buffer's
# two 515 um branches, routed through the congested channel at lane 1, reached 0.86 ns at ss
export FANOUT_TREE_BRANCH = 400
export FANOUT_TREE_LEAF = sky130_fd_sc_hd__buf_8
export FANOUT_TREE_BUFFER = sky130_fd_sc_hd__buf_16
# drives the loads that take the net inverted (synchronous reset logic)
export FANOUT_TREE_INVERTER = sky130_fd_sc_hd__inv_4

# scan
export SCAN_CHAINS = 8
export SCAN_REG_CLOCK_CHAIN = 7
export SCAN_BAND = 50

# clock tree
export MAX_CLK_ROUTING_LAYER = met4
export CTS_CLOCK_GATE_CELL = sky130_fd_sc_hd__sdlclkp_*
# a copy of the clock gate for every 64 registers within 150 um, whose registers are then driven in groups
# of up to 24 by copies of it; one gate for a lane's registers put six to eight levels of tree below it,
# copies for a dozen registers spread each enable over 850 gates, and copies for 150 registers within
# 300 um drove their leaves at 0.54 ns of slew at ss (run t9)
export CTS_GATE_CLUSTER_SINKS = 64
export CTS_GATE_CLUSTER_SPAN = 150
# 150 ps at the typical corner, where sign-off reads clock-pin slew, is about 0.23 ns at the slow one;
# the tree is built to that, and leaves over 0.20 ns after repair are sized up to leave room for routing;
# a clock gate that drives its registers gets a twin over 0.17 ns, since gates at 0.20 ns read 0.227 ns at
# their registers on global routes (run m11)
export CTS_MAX_SLEW = 0.23
export CTS_LEAF_SLEW = 0.20
export CTS_GATE_SLEW = 0.17
export CTS_MAX_SKEW = 0.4
export CTS_ROOT_BUFFER = sky130_fd_sc_hd__buf_16
export CTS_TREE_BUFFER = sky130_fd_sc_hd__buf_16
export CTS_SRAM_BUFFER = sky130_fd_sc_hd__buf_16
# the clk trunk, its repeaters and taps are inverters; an inverted leaf input gets an inverting leaf, and an
# inverted clock gate input an inverter of its own, which also drives the gate's copies, so that every
# register sees the clock upright
export CTS_TREE_INVERTER = sky130_fd_sc_hd__clkinv_16
# the heads at the pin, on the port's own net, are buffers with a fifth of the inverter's input load, since
# the port is driven by a buf_2
export CTS_TRUNK_HEAD = sky130_fd_sc_hd__clkbuf_16
# the only load of the port's net, ahead of the heads, so that the port's weak driver sees one small input;
# a clkbuf_8 drove the heads' net (0.05 pF) at 0.22 ns of slew, and a clkbuf_16 there took the routed tree's
# latest register 0.09 ns earlier (runs k2 and k7)
export CTS_PIN_BUFFER = sky130_fd_sc_hd__clkbuf_16
export CTS_LEAF_INVERTER = sky130_fd_sc_hd__clkinv_8
export CTS_GATE_INVERTER = sky130_fd_sc_hd__clkinv_8
export CTS_SRAM_INVERTER = sky130_fd_sc_hd__clkinv_8
# a trunk branch longer than CTS_TRUNK_BRANCH um of path round the macros gets repeaters, and a trunk net
# with more than CTS_TRUNK_NET um of wire is split; a trunk net whose loads see more than CTS_TRUNK_SLEW ns on
# placement estimates at ss gets a twin of its driver, since routed trunk nets read about 15% slower; with
# steps of 800 um the branches with two repeaters were the latest (half of their registers past 3.00 ns at ss
# routed without delay cells, against 2.51 ns with one, run k0), and steps of 1,000 um with nets of up to
# 1,300 um took the latest register without delay cells 0.09 ns earlier (runs k1 and k2)
export CTS_TRUNK_BRANCH = 1000
export CTS_TRUNK_NET = 1300
export CTS_TRUNK_SLEW = 0.30
# loads of one trunk net whose repeater steps lie within CTS_TRUNK_SHARE um of each other share the chain
export CTS_TRUNK_SHARE = 100
# the delay cells aim this many ns below the latest register on placement estimates, and this many below it
# on the extracted wires after routing (flow/clock_balance.tcl gives the runs)
export CTS_BALANCE_MARGIN = 0.20
export CTS_ROUTED_BALANCE_MARGIN = 0.08
export CLOCK_TRUNK_RULE = clock_trunk
export SETUP_SLACK_MARGIN = 0.1
export HOLD_SLACK_MARGIN = 0.15

# global route and antennas
export DIODE_CELL = sky130_fd_sc_hd__diode_2
export ANTENNA_RATIO_MARGIN = 30

# detailed route and fill
# the routed layout is reported with the rules that sign-off extracts with at the slow corner; the
# repairs extract with the platform's rules, since repairs on the slow rules left 0.7 ns of clock skew
export ROUTED_RC_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
export ROUTED_SETUP_MARGIN = 0.05
export ROUTED_HOLD_MARGIN = 0.05
export FILL_CELLS = sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 \
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
