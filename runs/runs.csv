run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
s1,37bb8fd,synthesis,,,,,,518396,"49,032 cells at ss, 1.33 times the planned 37,000"
f1,37bb8fd,floorplan,,,,,,5628898,"46% outline illegal in three arrangements; 80 um channels chosen, bounding box 24.2% over target"
p1,37bb8fd,detailed placement,-0.966,-3.020,0.283,free tracks,,2870464,"lane 1 coefficient stage: one select flop for 32 bits"
p2,f082971,detailed placement,0.333,0.000,0.286,free tracks,,2869143,"selects held once a byte"
r1,c3bd723,clock tree,0.400,0.000,0.119,,,677423,"after post-tree repair; clk insertion 3.61 ns at ss (flow report)"
r1,c3bd723,global route,-0.769,-45.050,0.147,0,,685390,"setup on global-route estimates; shared by r1 and r2"
r1,c3bd723,detailed route,-0.321,-7.264,0.108,0,0,685590,"larger post-route margins, taken back"
sf1,c3bd723,sign-off,-0.239,-9.376,0.115,0,17,685860,"on r1: SIGNOFF FAIL, 24 checks passed; 103 slew pins over"
r2,d9600a5,detailed route,-0.065,-0.936,0.106,0,0,686478,"flow as committed; final DEF, netlist and GDS"
sf2,d9600a5,sign-off,-0.113,-2.940,0.111,0,17,686746,"on r2: SIGNOFF OPEN, 24 checks passed, every failure pending"
r3,cb58449,detailed route,-1.665,,0.023,,,,"tree on rule-based estimates, port buffers fixed at the smallest size; clk insertion 4.59 ns, skew 0.90 ns at ss; flow before 610a601"
r4,610a601,detailed route,-0.227,,0.112,,,,"tree evened out after routing: delay buffers in the trunk, clk insertion 5.38 ns at ss; taken back in 75a12dd"
r5,75a12dd,detailed route,-0.127,-0.185,0.091,0,0,724114,"flow as committed; clk insertion 4.53 ns, skew 0.66 ns at ss (flow report); 9.0 mm of trunk wiring on met1 and met2"
sf3,75a12dd,sign-off,0.061,0.000,0.120,0,0,724340,"on r5: SIGNOFF FAIL only on two pending rows whose items now pass; every check passed, DRC clean"
c1,75a12dd,detailed route,-0.860,-10.845,0.131,,,728093,"work tree on 75a12dd: twins for buffers that feed gate copies: clk skew 0.95 ns at ss; rejected"
c2,75a12dd,detailed route,-0.124,-0.124,0.116,0,0,725388,"work tree on 75a12dd: trunk nets held to met3-met4 with a length bound: trunk report clean, clk skew 0.58 ns"
c4,adf4b38,global route,-1.177,-12.239,,,,724296,"work tree on adf4b38: tree buffers at most 500 um apart; clk insertion 4.73 ns, skew 0.62 ns, tree slew 0.45 ns at ss on global routes; stopped"
c5,adf4b38,detailed route,-0.065,-0.065,0.114,0,,723973,"work tree on adf4b38: post-route repair aimed 0.10 ns further with late-register clock moves, on the platform rules: it read +0.18 ns where the final extraction read -0.065 ns; rejected"
r6,adf4b38,detailed route,-0.036,-0.091,0.114,0,0,723951,"trunk hook and gate sizing as committed: trunk report clean, clk skew 0.55 ns at ss (flow report), insertion 4.46 ns"
sf4,adf4b38,sign-off,-0.113,-0.218,,0,,724166,"on r6: setup missed at 2 endpoints behind sample_in_valid; stopped in drc once r7 was ready; 26 other checks passed"
c6,adf4b38,detailed route,0.045,0.000,0.129,0,0,724795,"work tree on adf4b38: post-route repair on the max extraction rules, 0.10 ns further, with late-register clock moves; same layout as r7"
r7,119c0b8,detailed route,0.045,0.000,0.129,0,0,724795,"flow as committed; final DEF, netlist and GDS; clk skew 0.55 ns, insertion 4.46 ns at ss (flow report)"
sf5,119c0b8,sign-off,-0.054,-0.080,0.122,0,0,725010,"on r7: SIGNOFF FAIL on setup alone, sample_in_valid to sample_in_ready and a lane write enable; 28 checks passed, DRC and LVS clean"
c7,119c0b8,clock tree,,,,,,,"work tree on 119c0b8: the tree builder allowed to delay registers for late inputs; it saw none on placement estimates and built the same tree; stopped"
c8,119c0b8,detailed route,0.137,0.000,0.110,0,0,724795,"work tree on 119c0b8: useful skew moved sample_in_ready to a later leaf, but left that leaf's buffer driving nothing"
c9,119c0b8,detailed route,0.138,0.000,0.114,0,0,724791,"work tree on 119c0b8: as c8 with the empty leaf removed; the new leaf, a size 1 buffer 139 um away, gave 0.39 ns of clock slew at ss"
c10,119c0b8,detailed route,0.138,0.000,0.129,0,0,724791,"work tree on 119c0b8: only leaves of size 8 and more; it took an SRAM clock buffer's net, which the committed rule leaves out"
r8,ced47a0,detailed route,0.137,0.000,0.129,0,0,724791,"useful skew as committed: sample_in_ready moved to a leaf whose driver was 257 um away; its clock pin read 154 ps at tt (own script), over 150 ps"
r9,ced47a0,detailed route,0.045,0.000,0.129,0,0,724795,"work tree on ced47a0: only leaves with a load within 30 um; none was late enough, so nothing moved and the layout equals r7"
r10,a54f325,detailed route,0.138,0.000,0.129,0,0,724801,"clock delay buffer as sample_in_ready's leaf buffer; the incremental route left 47 um of met1 on clknet_6_7__f_clk (own trunk report), skew 0.599 ns at ss with derates"
sf6,a54f325,sign-off,-0.036,-0.036,,0,,725017,"on r10: setup missed at u_lane_1.a_write_enable alone, whose leaf was left as it was; stopped in lvs and drc once r10 was found wanting; 25 checks passed"
r11,56764a9,detailed route,0.138,0.000,0.129,0,0,724805,"work tree on 56764a9: delay buffer ahead of the leaf buffer, 0.25 ns aim; a_write_enable lacked room for it; trunk flags as r10"
r12,2ad00cb,detailed route,0.147,0.000,0.129,0,0,724809,"flow as committed; final DEF, netlist and GDS; delay cells ahead of the leaf buffers of sample_in_ready and a_write_enable; 47 um of met1 on clknet_6_7__f_clk"
sf7,2ad00cb,sign-off,0.016,0.000,0.122,0,0,725024,"on r12: SIGNOFF PASS, 29 checks passed in both modes at every corner; own scripts miss clock insertion, tree slew and one trunk net"
a1,c99661f,detailed placement,,,,16% of die,,4980985,"work tree: room by side read 70, write 25, short 12 um; regions for read registers and the whole register port under the north edge; 2422% at (1794, 1628), u_registers and u_output nets"
a2,c99661f,global route,,,,11% of die,,4980985,"work tree: register file left free; placed setup +0.854 ns; 1691 nets across lane 2's south edge, u_output nets"
a3,c99661f,global route,,,,4% of die,,4980985,"work tree: output pins packed at the notch's inner corner; placed setup +0.401 ns; 758 nets across the west wing's edge against 543 tracks"
a4,c99661f,global route,-0.794,,0.139,0,,5309818,"work tree: room read 80, short 24 um; global route closes; tree of run t4 type, skew 2.41 ns"
a5,c99661f,global route,,,,8% of die,,5500490,"work tree: room read 90, write 30, short 30 um; 1114 nets across the west wing's edge against 775 tracks"
a6,c99661f,detailed placement,,,,42% of die,,5465642,"work tree: regions for whole units; 3522% at (856, 1228); rejected"
a7,c99661f,detailed route,-0.036,-0.036,0.102,0,0,5309818,"work tree: a4 with the clk pin between lane 1's macros and the first scripted tree; clk insertion 4.69 ns, skew 0.67 ns, tree slew 0.92 ns at ss (flow report)"
t1,c99661f,clock tree,,,,,,,"work tree on a3's placement: taps by nearest-centre clusters below the tree builder: insertion 4.65 ns, skew 1.78 ns at ss on placement estimates; rejected"
t2,c99661f,clock tree,,,,,,,"work tree on a3's placement: fixed-depth halving with gate taps: insertion 5.31 ns, skew 2.48 ns, 1.5 ns of slew on a third-level net; rejected"
t3,c99661f,clock tree,,,,,,,"work tree on a3's placement: shortest paths from the pin buffered by wire: insertion 6.19 ns, skew 4.79 ns; rejected"
t4,c99661f,clock tree,,,,,,,"work tree on a4's placement: halving tree with buffers at three halvings, gate taps, evened out: insertion 4.81 ns, skew 0.36 ns at ss on placement estimates"
t5,c99661f,clock tree,,,,,,,"work tree on a4's placement: as t4 with a fourth buffered halving: insertion 5.19 ns, skew 0.43 ns; rejected"
t6,c99661f,clock tree,,,,,,,"work tree on a4's placement: own leaves of 24 registers, no tree builder: insertion 5.43 ns; original gates far from their registers at 0.99 ns of slew"
t7,c99661f,clock tree,,,,,,,"work tree on a4's placement: gates moved to their registers' centre, buffer at the centre of all sinks: insertion 4.94 ns, skew 0.71 ns"
t8,c99661f,clock tree,,,,,,,"work tree on a4's placement: as t7 without the centre buffer: insertion 4.61 ns, skew 0.73 ns; kept"
t9,c99661f,clock tree,,,,,,,"work tree on a4's placement: branches' latest registers 3.00 to 4.41 ns before evening out; the first-halving nets at 0.5 to 0.6 ns of slew"
t10,c99661f,clock tree,,,,,,,"work tree on a4's placement: repeaters every 450 um: branches up to 4.90 ns, later than without (t9)"
t11,c99661f,clock tree,,,,,,,"work tree on a7's placement: first level left whole: latest branch 4.88 ns before evening out, 1.03 ns of slew on a first-level net; rejected"
t12,c99661f,clock tree,,,,,,,"work tree on a7's placement: as t11 with gate copies for 64 registers: latest branch 4.92 ns; rejected"
t13,c99661f,clock tree,,,,,,,"work tree on a7's placement: buffers at five halvings: insertion 5.78 ns, 1.10 ns of slew; rejected"
t14,c99661f,clock tree,,,,,,,"work tree on a7's placement: centre buffer and three halvings: insertion 5.50 ns, 1.03 ns of slew; rejected"
t15,c99661f,clock tree,,,,,,,"work tree on a7's placement: gates hung below the taps: evening out did not converge (8.45 ns); rejected"
t16,c99661f,clock tree,,,,,,,"work tree on a7's placement: gate copies for 150 registers: insertion 5.15 ns, skew 0.74 ns; rejected"
t21,c99661f,clock tree,,,,,,,"work tree on a7's placement: evened out at the highest early point, aim following the latest register: latest rose 0.1 ns a round to 4.62 ns"
t22,c99661f,clock tree,,,,,,,"work tree on a7's placement: as t23 with gate copies for 150 registers: insertion 4.99 ns, skew 0.72 ns; rejected"
t23,c99661f,clock tree,,,,,,,"work tree on a7's placement: evened out at the highest early point: insertion 4.18 ns, skew 0.60 ns, root net at 0.73 ns of slew, clock pins 0.21 ns at tt"
t24,c99661f,clock tree,,,,,,,"work tree on a7's placement: head buffer, repeaters over 600 um: insertion 4.99 ns, skew 0.57 ns, tree slew 0.50 ns; one clock pin at 0.29 ns at ss from a register 450 um from its leaf"
t25,d4a6f3a,clock tree,,,,,,,"work tree on a7's placement, the tree committed in 135ae9e: insertion 5.09 ns, skew 0.38 ns, tree slew 0.46 ns, clock pins 0.11 ns at tt, at ss on placement estimates"
t26,d4a6f3a,clock tree,,,,,,,"work tree on a7's placement: as t25 with repeaters over 1 mm: insertion 5.03 ns, skew 0.39 ns, tree slew 0.63 ns on a repeater input; rejected"
t27,f1d0661,clock tree,,,,,,,"work tree on a7's placement, the tree committed in f1d0661: trunk nets under 900 um of branches: insertion 5.20 ns, skew 0.41 ns, worst trunk pin under the leaves' 0.46 ns, on placement estimates"
fA,d4a6f3a,global route,0.016,0.000,,0,,5309818,"work tree: head buffer, repeaters over 1 mm, first evening-out rule: insertion 5.36 ns, skew 0.59 ns, tree slew 0.65 ns at global route; stopped in detailed route"
fB,d4a6f3a,global route,-0.618,-2.918,,0,,5309818,"work tree: as fA with repeaters over 600 um: insertion 5.37 ns, skew 0.53 ns, tree slew 0.41 ns at global route; stopped in detailed route, its placement carried on into r13"
r13,135ae9e,detailed route,0.041,0.000,0.107,0,0,,"flow as committed; own script at ss func: clk insertion 5.70 ns, skew 0.655 ns, 28 tree pins over 0.40 ns (largest 0.536)"
r14,d729c63,detailed route,-0.076,-0.371,0.033,0,0,5309818,"flow as committed; the flow report's misses are scan_en paths that the sign-off modes hold constant; routed tree evened out with 79 delay cells; own scripts: clk insertion 5.74 ns, skew 0.497 ns, 28 tree pins over 0.40 ns a mode (largest 0.535), trunk report clean"
sf8,d729c63,sign-off,0.054,0.000,0.041,0,0,5309818,"on r14: SIGNOFF OPEN, 28 checks passed, only the die-area goal open"
r15,f1d0661,detailed route,-0.312,-10.785,0.042,0,0,5309818,"release run: make signoff from a clean checkout; the flow report's misses are scan_en paths that the sign-off modes hold constant; trunk nets held under 900 um of branches; own scripts: clk insertion 5.79 ns, skew 0.468 ns, 12 tree pins over 0.40 ns (largest 0.419)"
sf9,f1d0661,sign-off,0.047,0.000,0.047,0,0,5309818,"release run on r15: SIGNOFF FAIL on the record check alone (runs/signoff.csv held r12's figures), every other check passed, die-area goal open"
sf10,f1d0661,sign-off,0.047,0.000,0.047,0,0,5309818,"on r15 with --record: SIGNOFF OPEN, 28 checks passed, only the die-area goal open; the release layout's figures written to runs/signoff.csv"
t28,deaa90c,clock tree,,,,,,,"work tree on r15's placement: trunk, repeaters and taps as clkinv_16, branch points by the farthest load only: insertion 4.44 ns, skew 0.87 ns, 0.79 ns of slew behind a clkbuf_1 delay cell, on placement estimates"
t29,deaa90c,clock tree,,,,,,,"work tree on r15's placement: branch point turning each path from the pin least out of its way, repeaters over 600 um, nets under 900 um of branches: insertion 3.91 ns, skew 0.75 ns"
t30,deaa90c,clock tree,,,,,,,"work tree on r15's placement: as t29 with repeaters over 800 um and nets under 1100 um of branches: insertion 3.72 ns, skew 0.60 ns, tree slew 0.79 ns behind delay cells"
t31,deaa90c,clock tree,,,,,,,"work tree on r15's placement: t30 without evening out: latest register 3.67 ns, 13 cells on the output queue's path (three inverters at the pin, six repeaters)"
t32,deaa90c,clock tree,,,,,,,"work tree on r15's placement: t30 with two-strength delay cells and cells taken out past the aim or over 0.30 ns of slew: insertion 3.53 ns, skew 0.79 ns, 765 delay cells"
t33,deaa90c,clock tree,,,,,,,"work tree on r15's placement: trunk grown from the pin toward the middle of each half, 450 um a step, clusters of 180: insertion 5.69 ns unevened; one net with 67 loads; rejected"
t34,deaa90c,clock tree,,,,,,,"work tree on r15's placement: as t33 with 600 um a step: 6.09 ns unevened; rejected"
t35,deaa90c,clock tree,,,,,,,"work tree on r15's placement: as t33 with 750 um a step: 6.27 ns unevened; rejected"
t36,deaa90c,clock tree,,,,,,,"work tree on r15's placement: grown trunk, clusters' loads in groups, 500 um a step: 4.64 ns unevened, group inverters up to 700 um back toward the pin; rejected"
t37,deaa90c,clock tree,,,,,,,"work tree on r15's placement: as t36 with 700 um a step and clusters of 350: 4.90 ns unevened; rejected"
t38,deaa90c,clock tree,,,,,,,"work tree on r15's placement: grown trunk, branch points from the driving square, clusters of 180, 500 um a step: 4.25 ns unevened, 18 loads on one net; rejected"
t39,deaa90c,clock tree,,,,,,,"work tree on r15's placement: as t38 with 650 um a step: 4.63 ns unevened; rejected"
t40,deaa90c,clock tree,,,,,,,"work tree on r15's placement: as t38 with clusters of 90: 4.18 ns unevened; rejected"
t41,deaa90c,clock tree,,,,,,,"work tree on r15's placement: as t40 with 650 um a step: 4.56 ns unevened; rejected"
t42,deaa90c,clock tree,,,,,,,"work tree on r15's placement: t32 with evening out into the taps at 1.5 times a cell's delay: insertion 3.55 ns, skew 0.46 ns"
t43,deaa90c,clock tree,,,,,,,"work tree on r15's placement: nets held to 0.25 pF of wire and inverter inputs: insertion 3.64 ns, skew 0.92 ns; rejected"
t44,deaa90c,clock tree,,,,,,,"work tree on r15's placement: as t43 at 0.32 pF: insertion 3.52 ns, skew 0.49 ns, 3.67 ns unevened; repeaters in series on one branch"
t45,deaa90c,clock tree,,,,,,,"work tree on r15's placement: nets held to 1100 um of wire on the shortest tree through their pins: 3.52 ns unevened, 59 repeaters"
t46,deaa90c,clock tree,,,,,,,"work tree on r15's placement: as t45 at 1400 um: 3.66 ns unevened; rejected"
t47,deaa90c,clock tree,,,,,,,"work tree on r15's placement: t45 without the head inverter ahead of the first-halving parts: 3.65 ns unevened; rejected"
t48,deaa90c,clock tree,,,,,,,"work tree on r15's placement: as t47 with nets under 900 um: 3.61 ns unevened; rejected"
t49,deaa90c,clock tree,,,,,,,"work tree on r15's placement: t45 with four loads an inverter: 3.55 ns unevened, 0.80 ns of slew at a head; rejected"
t50,deaa90c,clock tree,,,,,,,"work tree on r15's placement: t45 with three loads an inverter: 4.22 ns unevened; rejected"
t51,deaa90c,clock tree,,,,,,,"work tree on r15's placement: t45, aim of the evening-out following the latest register down: insertion 3.27 ns, skew 0.65 ns; rejected"
t52,deaa90c,clock tree,,,,,,,"work tree on r15's placement: as t51 at 1.2 times a cell's delay: insertion 3.35 ns, skew 0.51 ns; rejected"
t53,deaa90c,clock tree,,,,,,,"work tree on r15's placement: t45 with nets under 1000 um and twins for trunk nets over 0.30 ns: insertion 3.19 ns, skew 0.48 ns, tree slew 0.34 ns (the port's)"
t54,deaa90c,clock tree,,,,,,,"work tree on r15's placement: as t53 with twins over 0.34 ns: insertion 3.25 ns, skew 0.54 ns"
t55,deaa90c,clock tree,,,,,,,"work tree on r15's placement: as t53 with twins over 0.26 ns: the root was twinned and loaded the port, 1.16 ns of slew, insertion 4.78 ns; rejected"
t56,deaa90c,clock tree,,,,,,,"work tree on r15's placement: as t55 over 0.22 ns: insertion 5.92 ns; rejected"
t57,deaa90c,clock tree,,,,,,,"work tree on r15's placement: as t55 with nets under 800 um: insertion 5.29 ns; rejected"
t58,deaa90c,clock tree,,,,,,,"work tree on r15's placement: root kept single, twins over 0.26 ns: twins climbed to the heads, 0.71 ns of slew, insertion 3.80 ns; rejected"
t59,deaa90c,clock tree,,,,,,,"work tree on r15's placement: as t58 over 0.22 ns: insertion 4.14 ns; rejected"
r16,deaa90c,global route,-1.039,,0.143,,,5309818,"work tree, tree of t32: clk insertion 3.48 ns at ss at global route; the flow's misses are scan_en paths; stopped in the routed evening-out on antenna diodes of clock nets, which have no output"
r17,deaa90c,detailed route,0.049,,0.060,0,,5309818,"work tree, tree of t45: flow's routed report: clk insertion 3.81 ns, skew 0.607 ns at ss, 0.46 ns of tree slew; own clock slew script: 24 pins over 0.40 ns, largest 0.432 ns"
r18,deaa90c,detailed route,-0.043,-0.094,0.054,0,0,5309818,"work tree, tree of t53: own scripts on sign-off's extraction: clk insertion 3.510 ns, skew 0.608 ns at ss, tree slew 0.361 ns (passed); trunks, scan, reset, utilization passed; three port paths from sample_in_frame_start 0.043 ns short"
r19,deaa90c,detailed route,-0.138,,0.054,0,0,5309818,"r18 with a second routed evening-out round at 1.2 times a cell's delay: skew 0.563 ns; the mean arrival rose 0.065 ns and the port paths missed by 0.138 ns"
r20,deaa90c,detailed route,-0.040,,0.050,0,0,5309818,"r19 with the smallest delay cell allowed ahead of inverting leaves: clk insertion 3.509 ns, skew 0.390 ns at ss in the flow's report; port paths closed; core reset synchronizer to the ghost unit through 36 buffers 0.040 ns short"
r21,deaa90c,clock tree,,,,,,5309818,"r20 with trunk twins at branch points and the reset synchronizer left out of the evening-out: latest register 3.09 ns, but the synchronizer 1.16 ns early, skew 1.156 ns on placement estimates; stopped in detailed route"
r22,47484e3,detailed route,0.075,0.000,0.045,0,0,5309818,"work tree, the flow of b0f9071 and 47484e3: r21 with the reset synchronizer's branch aimed 0.2 ns early; own scripts: clk insertion 3.346 ns, skew 0.523 ns at ss, tree slew at most 0.387 ns, clock pins 108 ps at tt, 1874 trunk nets clean, scan, reset and utilization passed"
sf11,47484e3,sign-off,0.074,0.000,0.032,0,0,5309818,"on a copy of r22's layout with --record: SIGNOFF OPEN, 28 checks passed, only the die-area goal open; shift-mode setup +0.378 ns; power 152.8 mW; IR 0.048%"
t60,5f6d641,clock tree,,,,,,,"check of the tree's inversions on a bad input: the committed tree with clkbuf_8 given as the inverting leaf; the stage stopped: leaf clk_leaf_1_1 drives its registers with an inverted clock"
p1,65ae614,detailed placement,0.359,0.000,0.371,,,,"placement of r22 with the placer's timing-driven repairs left virtual: placed area the same (2,911,285 against 2,891,766 um2 design area); the buffers move to the repair of detailed placement (8,062 slew and 11,061 setup buffers)"
x75,65ae614,detailed placement,0.545,0.000,0.299,,,,"placement of r22 with the flow's transition aim at 0.75 ns: 11,884 added cells (68,815 um2) against 15,941 (93,261 um2) at 0.60 ns; placer buffering 64,967 um2 against 88,818"
rt,65ae614,clock tree,4.146,,0.181,,,,"core reset tree on r22's placement, synchronizer branch evened out: setup from the synchronizer +4.146 ns (+1.210 with the repair chain and the 0.2 ns early branch), recovery +6.113 ns, 228 cells on the reset net (413)"
tr2,65ae614,detailed placement,,,,,,,"scan_en tree on r22's floorplan: 761 cells in 8 levels in place of 1,210 placer buffers, 4.73 ns from the pin"
eq22,65ae614,equivalence,,,,,,,"own equivalence run on r22's routed netlist: no answer after 1,506 s of 1,800 (exit 2), 439 clock gate copies without partner in the RTL"
o1,97093b7,global route,0.501,,,33670,,4841443,"column arrangement, read 30 um: 885 nets across the column's north end against 410 tracks; repair buffers 57,324, u_registers 19,512, u_timing 9,345 net and gcell pairs over capacity"
o2,97093b7,global route,0.422,,,20723,,4801215,"split arrangement (lane 1 between the column and the band): 1,138 nets across lane 0's channel against 806 tracks"
o3,97093b7,global route,0.573,,,20527,,4841443,column with the bins in the southwest corner: 670 nets across the column's north end against 410 tracks
o4,97093b7,global route,0.323,0.000,0.150,0,,4841443,"column, spare height into the column's channels, west pins across lane 0's channel, aim 0.70 ns: closes (3,051 gcell edges over the adjusted capacity, all with free tracks); 66,736 cells"
o5,97093b7,global route,0.530,,,11168,,4787311,"split as o4: 1,474 nets across the block's north edge against 1,242 tracks"
o6,97093b7,global route,-1.360,,,0,,4841443,column with the bins as o4: closes; lane 1's channel registers to its east macro 1.36 ns short
o7,97093b7,clock tree,-2.079,-586.952,,,,4841443,"o4 with core reset and scan_en trees: scan_en into the clock gates' test enables up to 1.7 ns late, 575 failing endpoints; stopped"
o8,97093b7,clock tree,,,,,,4787311,o7's trees with 20 um read rooms: the tree stage stopped on a clock gate copy joining a kept scan_en tree net; after the fix in cts.tcl it was stopped with o7
o9,97093b7,detailed route,0.276,0.000,0.047,0,0,4841443,"column with the reset tree, grid 54.28 um: own scripts: clk insertion 3.687 ns at ss (3.334 without derates), skew 0.429 ns; 67,424 cells"
o10,97093b7,global route,-0.006,-0.006,,0,,4696429,"o9 with 20 um read rooms: closes, 139% at lane 1's channel"
o11,97093b7,global route,-2.735,-49.625,,0,,4548963,"read 28 um, no input strip, snap room 0.5 um across: the locked outline; 19 gcell edges short of tracks; lane 2's cells split round its west macro"
o12,97093b7,global route,,,,16381,,4572976,"read 30 um, no strip: 894 nets across the block's edge against 651 tracks"
o13,97093b7,global route,-4.852,-384.081,,0,,4621620,"read 28 um, no strip, 44% outline: 13 gcell edges short of tracks"
o14,97093b7,global route,,,,17043,,4696429,"read 28 um, no strip, 42% outline: 1,208 nets across the block's edge against 920 tracks"
o15,97093b7,clock tree,,,,,,4696429,o14's outline with the clk pin beside the column: latest register 3.455 ns at ss against 3.318 ns with the pin in lane 1's channel
t61,97093b7,clock tree,,,,,,4841443,o9's placement with clock gates whose input is inverted moved up a stage (149 gates): aim 3.405 ns against 3.426 ns; not kept
t62,97093b7,clock tree,,,,,,4841443,"o9's placement with trunk branches over 1,000 or 1,300 um given repeaters: no change"
t63,97093b7,clock tree,,,,,,4841443,"o9's placement with trunk nets split over 1,300 um of wire: 42 repeaters against 60, aim 3.355 ns; not kept"
y1,97093b7,detailed route,0.089,0.000,0.059,0,0,5309818,"r22's floorplan with the reset tree, grid 54.28 um and aim 0.70 ns: clk 3.594 ns in the flow's routed report (3.493 in r22), tree stage aim 3.397 ns (3.104 in r22)"
z0,65ae614,clock tree,,,,,,5309818,"r22's commit rebuilt to the tree stage: latest register 3.104 ns at ss on placement estimates, as in r22"
z1,65ae614,clock tree,,,,,,5309818,z0 with the reset synchronizer's early branch at 0 ns: 3.104 ns
z2,65ae614,clock tree,,,,,,5309818,z0 with met4 straps every 54.28 um: 3.104 ns
y2,97093b7,clock tree,,,,,,5309818,r22's floorplan with the flow of 97093b7 but no reset tree: tree stage aim 3.459 ns
y3,97093b7,clock tree,,,,,,5309818,r22's floorplan with the flow of 97093b7 but the grid at 27.14 um: tree stage aim 3.270 ns
r23,97093b7,detailed route,0.276,0.000,0.047,0,0,4841443,"make signoff from a clean checkout with empty build/ and HOME: reproduced o9 to the cell; stopped at the Liberty view check at ss (26.4 ps on scan_out[1] against 25 ps); own scripts: clk insertion 3.687 ns, 12 clock-tree pins over 0.40 ns (0.413 ns), skew 0.429 ns, trunks, scan, reset and utilization (54.3%) passed"
sf12,97093b7,sign-off,0.278,0.000,0.051,0,10,4841443,"on a copy of r23's layout with --record: SIGNOFF FAIL, 27 checks passed; DRC 10 markers of ct.1_b at five set pins of reset_tree_26_out (li1 vias inside the pins' met1); die-area goal open; IR 0.048%; power 149.9 mW"
t64,97093b7,detailed route,,,,,0,4841443,"probe on r23's routed database: reset_tree_26_out routed again, no li1 via left inside a met1 pin"
r24,87a39f9,detailed route,0.276,0.000,0.047,0,0,4841443,"make gds from a clean checkout with empty build/ and HOME: the route stage routed 1 net again for its li1 pin vias; views by make -k views: Liberty at ss 26.4 ps (fails), tt 16.5 ps, ff 12.8 ps, LEF, netlist, SPEF, SDC passed"
sf13,87a39f9,sign-off,0.278,0.000,0.051,0,0,4841443,"on a copy of r24's layout with --record: SIGNOFF OPEN, 28 checks passed, only the die-area goal open; DRC clean; IR 0.048%; power 149.9 mW; own scripts on r24: clock slew (0.413 ns at 12 pins) and insertion (3.687 ns) fail, trunks, scan, reset, utilization and end-of-life setup (+0.278 ns) pass"
h1,ec30ba8,detailed route,,,,0,,4841443,"r24's placement with clkbuf_16 heads on the port's net and no root: clk latest 3.153 ns at the tree stage, 3.201 ns at global route, 3.451 ns in the flow's routed report; own script at ss 3.442 ns insertion, 0.427 ns skew, 0.352 ns largest tree slew"
h2,ec30ba8,clock tree,,,,,,4841443,"h1 with gate copies for 8 registers within 40 um driving them with no leaf (1,296 copies): 3.491 ns at the tree stage; not kept"
h3,ec30ba8,clock tree,,,,,,4841443,"h2 with those gates on the taps beside the leaves: 3.263 ns; not kept"
h4,ec30ba8,clock tree,,,,,,4841443,"h1 with trunk nets split only over 1,300 um of wire: 3.296 ns, tree slew 0.421 ns; not kept"
h5,ec30ba8,clock tree,,,,,,4841443,"h4 with inverted gates moved up to their driver's input: 3.211 ns, tree slew 0.617 ns; not kept"
h6,ec30ba8,global route,,,,,,4841443,"h1 with clkinv_8 ahead of inverted gates: 3.189 ns at the tree stage, 3.297 ns at global route; not kept"
h7,ec30ba8,global route,,,,,,4841443,"h1 with no copies of the heads: 3.734 ns, tree slew 0.890 ns; not kept"
h8,ec30ba8,global route,,,,,,4841443,"h1 with buf_16 heads: 3.394 ns at the tree stage, 3.473 ns at global route; not kept"
h9,ec30ba8,global route,,,,,,4841443,"h1 with gate copies for 24 registers within 120 um: 3.260 ns at the tree stage, 3.417 ns at global route; not kept"
h10,ec30ba8,clock tree,,,,,,4841443,"h1 with a clkbuf_16 beside each trunk inverter that drives inverted gates (52): 3.217 ns; stopped at global route"
v1,746501f,views,,,,,,4841443,"r24's views with outputs compared on a flat run whose nets take the cell derate: ss 6.8 ps on outputs (26.4 before), 12.2 ps on inputs; tt 6.2 ps, ff 2.8 ps"
v2,746501f,views,,,,,,4841443,"h1's views: Liberty at ss 24.6 ps (hold of sample_in_frame_start, pessimistic), tt 13.1 ps, ff 2.6 ps"
r25,746501f,detailed route,0.248,0.000,0.103,0,0,4841443,"make signoff from a clean checkout with empty build/ and HOME: reproduced r24's placement and h1's layout; views pass (Liberty ss 24.6 ps, tt 13.1 ps, ff 2.6 ps); its sign-off command stopped at the start, as its record check would compare with r24's figures; own scripts: clk insertion 3.442 ns, skew 0.427 ns, tree slew 0.352 ns, 1,943 trunk nets, scan, reset, utilization 54.1%, all faults caught"
sf15,746501f,sign-off,0.248,0.000,0.095,0,0,4841443,"on a copy of r25's layout with --record: SIGNOFF OPEN, 28 checks passed, only the die-area goal open; DRC and LVS clean; IR 0.048%; power 149.8 mW"
r26,8e74693,detailed route,0.248,0.000,0.103,0,0,4841443,"make signoff THREADS=8 from a clean checkout with empty build/ and HOME, 79 minutes: the same layout as r25 to the byte; views pass; own scripts all 7 pass (clk insertion 3.442 ns, tree slew 0.352 ns)"
sf16,8e74693,sign-off,0.248,0.000,0.095,0,0,4841443,"the sign-off command inside r26's make signoff: SIGNOFF OPEN, 28 checks passed, only the die-area goal open; record check 18 of 18 within 2% of sf15's figures; lock not applicable outside the project's folder"
q1,655b079,global route,,,,1158 nets for 860 tracks,,4548963,"MACRO_HALO_READ=28 INPUT_STRIP=0 OUTLINE_UTILIZATION=46 MACRO_SNAP_ACROSS=0.5, with the scan_en tree: placed +0.322 ns; global route fails across the band's south edge, 202% near (690, 980) um in the gap west of lane 1; 831 logical nets cross that edge"
q2,655b079,global route,-1.715,,,53 gcell edges short,,4548963,"q1 with BAND_WEST_GAP=20 REGISTER_PORT_GAP=40 METROLOGY_PINS=under: placed +0.317 ns; first pass closes with 13 edges short, -1.715 ns before repair; after repair the route fails with 53 edges short, 167% at the register port gap's mouth; the output queue climbed the gap"
q3,655b079,global route,,,,988 nets for 666 tracks,,4548963,"q2 with READ_CHANNEL_BLOCKAGE=1 GPL_ROUTABILITY_DRIVEN=1: placed +0.042 ns; global route fails across the south edge west of x = 1,670 um, 177% near (787, 966) um; lane 1's logic moved into lane 0's channel"
e1,655b079,detailed route,0.358,0.000,0.049,0,,4841443,"release floorplan with the scan_en tree (711 cells for 1,180 placer buffers; 173 mm of routed wire against 137 mm in r25); 66,589 cells in the routed report against 67,912; own scripts: clk insertion 3.683 ns at ss, over 3.5 ns, with 0.459 ns of slew at the heads' inputs, since the port's net carries 0.023 pF against r25's 0.011 pF"
e2,655b079,detailed route,0.408,0.000,0.100,0,,4841443,"e1 with the clock gates moved into their leaves' places, shared trunk repeaters, a clkinv_8 gate inverter and a balance aim 0.08 ns under the latest register (uncommitted trial): clk latest 3.005 ns at the tree stage, 3.397 ns at ss in the flow's routed report, tree slew 0.423 ns at the heads' inputs; the gate copies took kept leaf nets of the scan_en tree to 6.50 ns of slew (1,225 pins over 0.70 ns); 68,167 cells; stopped before the own scripts"
m0,e46f53c,clock tree,,,,,,4841443,"r25's placement, tree stage as built (the trials m0 to m30 ran the tree scripts of e46f53c without the pin buffer, on copies of r25's 6_dplace.odb, 4 threads): latest register 3.153 ns at ss on estimates, 60 repeaters"
m3,e46f53c,clock tree,,,,,,4841443,"m0 with each gate driving its registers, no leaf behind it: 3.030 ns"
m10,e46f53c,clock tree,,,,,,4841443,"m0 with the repeater chains of one net shared within 100 um: 3.128 ns, 38 repeaters against 60"
m11,e46f53c,global route,,,,,,4841443,"m3 and m10: 2.900 ns at the tree stage; 3.002 ns at global route, gate nets at 0.227 ns"
m18,e46f53c,detailed route,,,,0,,4841443,"m11 with gate twins over 0.17 ns and a clkinv_8 gate inverter: own routed check 3.382 ns at ss, skew 0.531 ns; evening out after routing put a delay cell 0.25 ns past the latest register"
m20,e46f53c,detailed route,0.303,0.000,0.094,0,,4841443,"m18 with the delay cells aiming 0.08 ns under the latest register: own routed check 3.173 ns at ss (3.120 ns on the latest branch with no delay cell), skew 0.399 ns, tree slew 0.324 ns, clock pins 113 ps at tt; trunk check and routed equivalence pass (1,010 gate copies)"
m24,e46f53c,detailed route,,,,0,,4841443,"m18 with the aim 0.10 ns under: 3.162 ns, but one gate net routed with 257 um of wire for a 96 um span read 173.9 ps at tt, over 150 ps"
m25,e46f53c,detailed route,,,,0,,4841443,"m18 with the aim 0.06 ns under: 3.253 ns"
m27,e46f53c,detailed route,,,,0,,4841443,"m20 with gate twins over 0.15 ns: 3.225 ns, clock pins 104 ps at tt"
e3,e46f53c,detailed route,0.431,0.000,0.103,0,,4841443,"e2 with a clkbuf_8 at the clk pin as the port's only load and the scan_en leaf nets that gate copies join given back to the repairs: no slew miss; own scripts: clk insertion 3.373 ns at ss (1.907 tt, 1.295 ff), skew 0.427 ns, tree slew 0.347 ns, clock pins 110 ps at tt, 2,474 trunk nets, scan and reset pass, utilization 55.2%, routed netlist equal to the placed one; 68,220 cells"
r27,e46f53c,detailed route,0.431,0.000,0.103,0,0,4841443,"make gds views THREADS=8 from a clean checkout with empty build/ and HOME, 22 minutes: e3's layout to the byte; views pass (Liberty ss 7.7 ps, tt 4.7 ps, ff 1.3 ps); make views-faults and make signoff-scripts-faults caught every fault, the routed equivalence faults included"
sf17,e46f53c,sign-off,0.431,0.000,0.096,0,0,4841443,"signoff run -j 7 -D layout=build/release_r27 --record: SIGNOFF OPEN, 28 checks passed, only the die-area goal open; setup +0.782 ns in shift mode; DRC and LVS clean; IR 0.052%; power 154.3 mW; 920 of 33,332 compare points on random cycles"
r28,c9becdd,detailed route,0.431,0.000,0.103,0,0,4841443,"make signoff THREADS=8 from a clean checkout of c9becdd with empty build/ and HOME, 82 minutes: r27's layout to the byte (DEF and netlists); views pass; own scripts all 8 pass (clk insertion 3.373 ns, routed netlist equal to the placed one, end-of-life setup +0.431 and +0.782 ns)"
sf18,c9becdd,sign-off,0.431,0.000,0.096,0,0,4841443,"the sign-off command inside r28's make signoff: SIGNOFF OPEN, 28 checks passed, only the die-area goal open; record check 18 of 18 within 2% of sf17's figures; lock not applicable outside the project's folder"
m1,e46f53c,clock tree,,,,,,4841443,"m0 with a halving inverter within 100 um of its driver merged into it: 3.358 ns; twins climbed to the heads"
m2,e46f53c,clock tree,,,,,,4841443,"m1 within 200 um: 3.554 ns"
m4,e46f53c,clock tree,,,,,,4841443,"m0 with inverted gates within 150 um of their driver moved to its input, no gate inverter: 3.270 ns"
m5,e46f53c,clock tree,,,,,,4841443,"m0 with a third-halving inverter within 100 um of its driver moved onto the driver's input: 3.207 ns"
m6,e46f53c,clock tree,,,,,,4841443,"m5 for second and third halvings: 3.903 ns"
m7,e46f53c,clock tree,,,,,,4841443,"m3 and m4: 3.170 ns"
m8,e46f53c,clock tree,,,,,,4841443,"m7 with trunk twins over 0.27 ns: 3.237 ns"
m9,e46f53c,clock tree,,,,,,4841443,"the shared-repeater code with sharing off: m0's figures exactly"
m12,e46f53c,clock tree,,,,,,4841443,"m11 and m4: 3.034 ns"
m13,e46f53c,clock tree,,,,,,4841443,"m11 with gate groups of 12 registers: 2.911 ns"
m14,e46f53c,clock tree,,,,,,4841443,"m11 with a clkinv_8 gate inverter: 2.902 ns"
m15,e46f53c,clock tree,,,,,,4841443,"m11 and m5 within 40 um: 3.018 ns"
m16,e46f53c,clock tree,,,,,,4841443,"m11 with gate twins over 0.17 ns: 2.921 ns"
m17,e46f53c,clock tree,,,,,,4841443,"m11 with chains shared within 200 um: 2.944 ns"
m19,e46f53c,clock tree,,,,,,4841443,"m18 with trunk twins over 0.27 ns: 3.126 ns"
m21,e46f53c,clock tree,,,,,,4841443,"m18 with the delay cells aiming 0.15 ns under the latest register: 2.987 ns, skew 0.547 ns"
m26,e46f53c,clock tree,,,,,,4841443,"the final scripts and settings (m20's): 2.936 ns; 7_cts.odb equal to m20's to the byte"
m28,e46f53c,detailed route,,,,,,4841443,"m27 with a 0.10 ns aim: stopped by a signal from outside the run and not repeated; no figure"
m29,e46f53c,clock tree,,,,,,4841443,"m26 with the first-halving parts at the pin: 3.014 ns"
m30,e46f53c,clock tree,,,,,,4841443,"m26 with repeater steps of 1,100 um instead of 800: 2.997 ns"
v3,758fee3,views,,,,,,4841443,"r25's views with a gate's inputs timed one at a time: Liberty at ss 5.2 ps in hold (24.6 before), 9.1 ps in setup; tt 2.4 ps, ff 1.5 ps; the damaged-arc fault caught"
eq25,295a394,equivalence,,,,,,4841443,"r25's routed netlist against its placed netlist, gate copies paired: equal, 48,657 compare points, 4 s; a copy on another gate's enable and a cell with two inputs traded both caught; a 1 or 2 s budget gave no answer (exit 2)"
k0,50b5122,detailed route,0.431,0.000,0.103,0,,4841443,"release 1.2's flow on a copy of r27's 6_dplace.odb (the trials k0 to k9 ran the tree stage, global and detailed route at 4 threads with settings on the make command line): r27's DEF and netlist to the byte; clock-branches: latest 3.373 ns at ss behind a routed delay cell, 3.289 ns without delay cells, two-repeater branches 3.004 ns at the median against 2.514 ns with one"
k1,50b5122,detailed route,0.207,0.000,0.105,0,,4841443,"k0 with CTS_BALANCE_MARGIN=0.20: own check 3.310 ns at ss, the latest without delay cells too; flow's routed setup +0.207 ns"
k2,50b5122,detailed route,0.340,0.000,0.099,0,,4841443,"k1 with CTS_TRUNK_BRANCH=1000 CTS_TRUNK_NET=1300: own check 3.289 ns, 3.217 ns without delay cells; 62 repeaters and twins against 86"
k3,50b5122,clock tree,,,,,,4841443,"k1 with any net that drives a clock gate held to 0.17 ns (trial script): the rule twinned trunk repeaters that drive gates and the latest register on estimates came 0.10 ns later than k1's; stopped in global route"
k4,50b5122,detailed route,0.554,0.000,0.098,0,,4841443,"k1 with gate inverters held to 0.17 ns (trial script): own check 3.320 ns, 3.299 ns without delay cells; not kept"
k5,50b5122,detailed route,0.340,0.000,0.099,0,,4841443,"k2 with delay cells past the latest register without delay cells taken out before the routed rounds (trial script): none was, layout equal to k2's to the byte; not kept"
k6,50b5122,detailed route,0.340,0.000,0.099,0,,4841443,"k5 with k4's gate-inverter aim: layout equal to k5's to the byte; not kept"
k7,50b5122,detailed route,0.531,0.000,0.106,0,,4841443,"k2 with CTS_PIN_BUFFER=sky130_fd_sc_hd__clkbuf_16: own check 3.196 ns at ss, 3.127 ns without delay cells (the routed rounds overshoot by 0.07 ns)"
k8,50b5122,detailed route,0.526,0.000,0.109,0,,4841443,"k9 with CTS_TRUNK_SLEW=0.27: tree stage 2.932 ns on estimates (k7 2.853), own check 3.161 ns; not kept"
k9,50b5122,detailed route,0.537,0.000,0.108,0,,4841443,"k7 with the routed rounds aimed 0.08 ns under the flow's latest register (trial copy of baf6aac's balance script): own scripts: clk insertion 3.126 ns at ss (1.773 tt, 1.207 ff), the latest without delay cells too, skew 0.383 ns, tree slew 0.363 ns, clock pins 116 ps at tt, 1,688 trunk nets pass; 1,268 delay cells against 2,008; 67,261 cells"
r29,baf6aac,detailed route,0.537,0.000,0.108,0,0,4841443,"make gds views THREADS=8 from a clean checkout with empty build/ and HOME, 25 minutes: k9's layout to the byte on r27's placement; views pass (Liberty ss 7.7 ps, tt 2.0 ps, ff 1.6 ps); own scripts pass (clk insertion 3.126 ns, skew 0.383 ns, tree slew 0.363 ns, clock pins 116 ps at tt, 1,688 trunk nets, scan, reset, utilization 54.4%, routed netlist equal to the placed one); make views-faults and make signoff-scripts-faults caught every fault; 67,261 cells"
sf19,baf6aac,sign-off,0.538,0.000,0.104,0,0,4841443,"signoff run -j 7 -D layout=build/release_r29 --record: SIGNOFF OPEN, 28 checks passed, only the die-area goal open; setup +0.538 ns in both modes (a reg_clk to clk path under its bound, clk paths +0.602 ns at end of life); DRC and LVS clean; IR 0.053% and 0.048%; power 150.4 mW; 921 of 33,332 compare points on random cycles"
k10,baf6aac,detailed route,0.242,0.000,0.106,0,,4841443,"baf6aac's tree stage, global and detailed route on a copy of r25's placement (release 1.1), 4 threads: own check 3.236 ns at ss, the latest without delay cells too; two tree pins over 0.40 ns at ss (0.454 ns at clk_trunk_1_2_4_twin567_twin755/A, 0.441 ns at a head's fourth twin), 0.423 ns already on estimates at the tree stage; not a release"
r30,632e374,detailed route,0.537,0.000,0.108,0,0,4841443,"make signoff THREADS=8 from a clean checkout of 632e374 with empty build/ and HOME, 81 minutes: r29's DEF and netlists to the byte; views pass; own scripts all 8 pass (clk insertion 3.126 ns, routed netlist equal to the placed one, end-of-life setup +0.538 ns in both modes)"
sf20,632e374,sign-off,0.538,0.000,0.104,0,0,4841443,"the sign-off command inside r30's make signoff: SIGNOFF OPEN, 28 checks passed, only the die-area goal open; record check 18 of 18 within 2% of sf19's figures; lock not applicable outside the project's folder"
g1,cae3013,detailed route,-8.165,,,0,,4841443,"first ECO stage on a copy of release 1.3's routed database (change synthesized at 12 ns, 256 cells, no counter site, no buffers): routed clean in 13 minutes, but the counter spread over 800 um and its paths missed by 8.2 ns at ss (0.22 pF, 2.0 ns slew on count[1]); not kept"
g2,cae3013,detailed route,,,,,,4841443,"counter site at the macro edge (776, 706) um, 33 buffers on long nets, 480 nets routed again: 1,200 violations after 14 minutes of detailed routing at the strip east of lane 0's macro; stopped"
g3,cae3013,detailed route,,,,,,4841443,"site (590, 610) um in the channel between the template macro and lane 0: 12 to 50 violations after 25 minutes, all at the site; stopped"
g4,cae3013,detailed route,,,,,,4841443,"site (590, 550) um, 60 um clear of every macro halo: 944 violations after 15 minutes; stopped (37,318 um of wire within 50 um of the site against a median of 30,498)"
g5,cae3013,detailed route,,,,,,4841443,"g4 with two sites of padding on each new cell (trial copy, 6 threads): 40 to 56 violations after 12 minutes, at the site; stopped"
g6,cae3013,detailed route,,,,,,4841443,"site from the routed wires (830, 870) um, padding 2, fill taken out within 20 um: cells legalized up to 296 um from their aims, 70 to 80 violations after 14 minutes; stopped"
g7,cae3013,placement,,,,,,4841443,g6 with fill taken out within 40 um: counter cells collapsed on the site point and legalized up to 271 um away; stopped after placement
g8,cae3013,detailed route,-6.806,,0.108,0,0,4841443,"counter laid out round the site in a walk order, padding 1: routed clean in 12 minutes; counter paths -6.8 ns (20 levels of the 6 ns synthesis on 0.02 to 0.06 pF nets); g8b with padding 2: -8.6 ns"
g9,cae3013,detailed route,-2.500,,0.108,0,0,4841443,"change synthesized at 4 ns (318 cells, 11 levels): counter -2.5 ns, and held_address[12] -> access_rdata[9] -1.77 ns, the held address's own net carrying the decode's far load (0.379 pF, 2.9 ns slew)"
g10,cae3013,placement,,,,,,4841443,"buffers at the held address's nearest pins: legalized up to 2,509 um away (no room by the register port); stopped after placement"
g11,cae3013,detailed route,-0.732,,0.111,0,0,4841443,"address decode kept by the held access, router's repair of the change's paths with every start cell and net held (routed -2.48 ns, repaired -0.73 ns at access_rdata[2], whose first change gate stood away from the register)"
g12,cae3013,detailed route,0.067,0.000,0.108,0,0,4841443,"every gate between a read data bit's old and new next state at its register, taps on the strongest copy within 300 um: setup +0.067 ns, but 62 pins over the flow's slew limit (add_valid 2.22 ns, a far scan link 2.37 ns)"
r31,cae3013,detailed route,0.537,0.000,0.108,0,0,4841443,"make gds THREADS=6 from a clean checkout with empty build/ and HOME, 12.6 minutes: release 1.3's final and placed DEF, netlists and synthesis equal to r29's to the byte; GDS differs in its header date"
g13,cae3013,detailed route,0.125,0.000,0.108,0,0,4841443,"readers of the step stage kept by it, half the new flops a chain at most, repair cells renamed: +0.125 ns; sweep_step[4] at 0.82 ns and the decode's repaired long nets up to 1.29 ns of slew"
g14,cae3013,detailed route,0.183,0.000,0.108,0,0,4841443,a buf_2 of its own at each start register that the change reads: the buffers were legalized up to 206 um away and took step_difference's nets to 1.00 ns; not kept
g15,cae3013,detailed route,0.188,0.000,0.108,0,0,4841443,"g13 with the repair free to buffer the start nets that the change reads or drives (tree nets kept): setup +0.188 ns, hold +0.108 ns on the flow's extraction, no pin over the flow's slew or capacitance limit, 525 cells added (168 by the repair), no start cell moved"
r32,9fbd6d1,detailed route,0.188,0.000,0.108,0,0,4841443,"make eco THREADS=8 in r31's checkout after a pull of 9fbd6d1, 5.3 minutes: g15's DEF and netlist to the byte; release 1.4 (ECO 1) layout"
sf21,cbd8de2,sign-off,,,,,,4841443,"signoff run signoff/jsc_eco1.toml -j 7 --record on r32 in its checkout: 27 checks passed (frozen 7 of 7 with the 34 new registers excepted, equiv, rtl with 919 of 33,434 points on random cycles, slack, electrical, LVS, gatesim, mutants), stopped during DRC once the own trunk script had failed on r32; nothing recorded"
g16,80c2ae8,detailed route,0.194,0.000,0.108,0,0,4841443,"g15 with the clock trunks held to their layers from the start of the stage: the same trunk net still took 1.2 um of met2 (own trunk script); setup +0.194 ns, hold +0.108 ns"
g17,80c2ae8,detailed route,0.194,0.000,0.108,0,0,4841443,"g16 with a trunk net that the trunk script flags routed again alone (one net): the trunk script passes; setup +0.194 ns, hold +0.108 ns on the flow's extraction; 525 cells added"
r33,d0afb6a,detailed route,0.194,0.000,0.108,0,0,4841443,"make eco THREADS=8 in r31's checkout after a pull of d0afb6a, 6.8 minutes: g17's DEF and netlist to the byte; release 1.4 (ECO 1)"
sf22,91998c3,sign-off,0.195,0.000,0.104,0,0,4841443,"signoff run signoff/jsc_eco1.toml -j 7 --record on r33 in its checkout, 44 minutes: SIGNOFF OPEN, 29 checks passed, only the die-area goal open; frozen 7 of 7 (34 new registers excepted as new clock-tree sinks; 524 cells added, 0 moved, removed or resized, 2,602 nets routed again); setup +0.195 ns in both modes (a reg_clk to clk read data path), hold +0.104 ns; DRC and LVS clean; IR 0.053% and 0.048%; power 150.6 mW; bench 11 runs, coverage 99.9%/99.6%, mutants 28 of 30 and 20 of 20; equiv passed, rtl with 919 of 33,434 points on random cycles; figures recorded as jsc-eco1"
eq33,d0afb6a,equivalence,,,,,,4841443,"tools/equivalence.sh on r33's ECO netlist against the patched RTL, scan held off, 4 threads, 26 minutes: INCONCLUSIVE (exit 2) at the 30-minute budget; 1,148 registers without a partner, the routed netlist's clock gate copies among them; make eco-equivalence runs the same script and stays a failing own check"
sf23,8504f17,sign-off,,,,,,,"signoff run signoff/jsc.toml --only lock,design,bench on the repaired RTL with the regenerated cases (working copy, committed as 8504f17): bench 16 of 16 items, 12 runs in 10 s; the cases of 4d237bb had failed 3 runs on the repaired RTL (scanstart, registers, stepclamps), whose expectations the repair changes"
bp1,8504f17,bench,,,,,,,"make bench-previous THREADS=4: limitstep 1 and 2, fitsettings 1 to 4, fitswitch 1 and repairs 1 each fail on 4d237bb's RTL at a register read (limitstep 1: ACTIVE_A[1] read 0x3e8, 1000 at once, where 0x6d0, 1744, was expected) and pass on the repaired RTL"
r34,8504f17,detailed route,0.323,0.000,0.098,0,0,4846248,"make gds THREADS=8 on the repaired RTL (working copy; its synthesis equals 8504f17's to the byte): 52,465 cells at synthesis against 49,979 in release 1.3 (the fit's 16 adders and clamps, STEP_CLAMPS in the RTL), outline 2,783.9 x 1,740.8 um from the floorplan script; global route 6,921 gcell edges over by 10,698 tracks with free tracks everywhere; detailed route 0 violations; 3 scan enable tree inputs over the flow's slew limit"
sf24,8504f17,sign-off,0.487,0.000,0.097,0,0,4846248,"signoff run on r34 with every layout, logic and timing group (bench, coverage, mutants and gatesim left for the release run): 21 passed; electrical failed at 3 scan enable tree inputs at ss (0.860, 0.808 and 0.77 ns against 0.75 ns: a buf_16 driving two 515 um branches through the lane 1 channel); setup +0.487 ns, hold +0.097 ns, DRC and LVS clean, power 154.5 mW; die area open as pending"
r35,b0ef210,detailed route,0.194,0.000,0.113,0,0,4846248,"r34 with FANOUT_TREE_BRANCH 400 in place of 600 (given on the command line, committed as b0ef210): scan enable tree 34 repeaters in place of 10, worst slew at placement 0.430 ns in place of 0.697 ns; reset tree 23 repeaters in place of 8; 0 router violations"
sf25,b0ef210,sign-off,0.334,0.000,0.103,0,0,4846248,"signoff run --only corners,parasitics,slack,electrical on r35: all passed; setup +0.334 ns, hold +0.103 ns"
r36,7c9df98,detailed route,0.194,0.000,0.113,0,0,4846248,"make gds views THREADS=8 from a clean checkout of 7c9df98 with empty build/ and HOME, 14.9 minutes: r35's final DEF, netlist and synthesis to the byte; release 1.5 layout. Own scripts on it (make signoff-scripts THREADS=8): clock slew 0.397 ns at ss (clk_trunk_repeater_1/A, limit 0.40), clock pins 111.8 ps at tt, insertion 3.482 ns and skew 0.488 ns at ss with derates (limits 3.5 and 0.6), trunks pass (2,379 nets), SRAM pins at most 0.093 ns (addr1[7] of lane 0's macro a at ss, limit 0.10), scan flush 8 of 8 (99 to 1,557 flops), reset pass on RTL and synthesis, counter bench pass, utilization 57.0%, routed against placed netlist pass"
sf26,7c9df98,sign-off,0.334,0.000,0.103,0,0,4846248,"signoff run signoff/jsc.toml -j 7 --record on r36 in its checkout, 22.5 minutes: SIGNOFF OPEN, 28 checks passed, only the die-area goal open; setup +0.334 ns, hold +0.103 ns; DRC and LVS clean; IR 0.055% and 0.048%; power 154.5 mW; bench 16 items (12 runs), coverage 99.87% lines and 99.64% branches, mutants 28 of 30 (survivors 11 and 27) and 20 of 20; equiv passed, rtl with 616 of 33,533 points on random cycles; figures recorded"
