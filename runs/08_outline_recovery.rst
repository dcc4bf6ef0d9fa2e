Outline recovery
================

The layout of run r22 met every target but the die area: its bounding box was 5.310 mm2 against 4.557 mm2,
set by a west wing of three macro rows whose two horizontal channels carried all of its traffic. This record covers
the derivation of the outline's bound, the arrangements tried against it, the power grid, the reset tree and the
buffering that the flow adds, and the release layout that followed.

Arrangements
------------

The specification (*JSC specification*, Arrangements in the L) counts which arrangements of the eight macros fit
in the L. At the 46% outline no arrangement holds them with the rooms their pins need. The families that come
closest put three unturned macros in a column at the west edge, one turned macro in the block west of the notch
and four in the band north of it. Three arrangements of that family were tried, each at its smallest legal
outline with 30 um read rooms, and judged at global route with placed timing at ss. The pictures show the placed
cells by unit in the colours of *Floorplan, clock tree and closure* (``runs/oN_units.png``).

.. list-table::
   :header-rows: 1

   * - Run
     - Arrangement, outline
     - Change from the run before
     - Global route, setup at ss
     - Over capacity, by unit (net and gcell pairs)
   * - o1
     - column, 4.841 mm2
     - templates and lane 0 in the west column, bins against the notch, lanes 1 and 2 turned along the band
     - fails: 885 nets across the column's north end against 410 tracks
     - repair buffers 57,324, u_registers 19,512, u_timing 9,345
   * - o2
     - split, 4.801 mm2
     - lane 1's first macro tops the column, the templates join the band
     - fails: 1,138 nets across lane 0's channel against 806 tracks
     - repair buffers 47,062, u_sample_input 9,865, u_output 5,982
   * - o3
     - column with the bins, 4.841 mm2
     - bins in the southwest corner, templates against the notch
     - fails: 670 nets across the column's north end against 410 tracks
     - repair buffers 40,177, u_lane_1 9,876, u_sample_input 9,762
   * - o4
     - column, 4.841 mm2
     - the column's spare height goes to its two channels instead of a pocket at its north end; the west pins
       and the input region across lane 0's channel; transition aim 0.70 ns
     - closes (3,051 gcell edges over the adjusted capacity, all with free tracks); +0.323 ns
     - repair buffers 19,917, u_lane_1 8,981, u_lane_2 4,489
   * - o5
     - split, 4.787 mm2
     - as o4
     - fails: 1,474 nets across the block's north edge against 1,242 tracks
     - repair buffers 33,909, u_registers 9,821, u_timing 7,101
   * - o6
     - column with the bins, 4.841 mm2
     - as o4
     - closes; -1.360 ns (lane 1's channel registers to its east macro)
     - repair buffers 24,696, u_lane_1 8,215, u_lane_2 4,226

The pocket above the column in o1 to o3 filled with logic whose nets had only the gap between the column and the
band to leave by. With the spare height spread into the column's channels, the column arrangement closed global
routing at 4.841 mm2 and timed. The split arrangement drew the output queue and the ghost fit into the wrong
corners and overflowed both times, and the column with the bins missed setup by 1.36 ns.

Tighter outlines
~~~~~~~~~~~~~~~~

The fresh review of the new floorplan (*JSC design review*, Outline recovery review) found that the search keeps
7 um of snap room on every side, though a macro moves by only one site across, and that the input strip is not
needed once the inputs cross lane 0's channel. Without them and with 28 um read rooms the column fits the locked
outline. That outline and three between it and o4 were tried, each with the reset tree of the next section.

.. list-table::
   :header-rows: 1

   * - Run
     - Outline
     - Rooms
     - Global route, setup at ss
     - Over capacity, by unit
   * - o9
     - 2,781.2 x 1,740.8 um, 4.841 mm2
     - read 30, input strip 20, snap 7 on every side
     - closes (4,223 gcell edges, all with free tracks); +0.384 ns
     - repair buffers 26,699, u_lane_1 10,444, u_registers 7,157
   * - o10
     - 2,740.7 x 1,713.6 um, 4.696 mm2
     - read 20
     - closes; -0.006 ns; 139% of capacity at lane 1's channel
     - repair buffers 25,895, u_lane_2 10,406, u_lane_1 8,449
   * - o11
     - 2,697.4 x 1,686.4 um, 4.549 mm2
     - read 28, no strip, snap 7 upright and 0.5 across
     - closes, 19 gcell edges short of tracks; -2.735 ns: lane 2's cells split round its west macro, and a
       0.42 pF detour in one of its Horner paths
     - repair buffers 38,233, u_lane_1 12,514, u_lane_2 9,194
   * - o12
     - 2,703.0 x 1,691.8 um, 4.573 mm2
     - read 30, no strip
     - fails: 894 nets across the block's edge against 651 tracks
     - repair buffers 43,922, u_lane_1 18,888, u_output 6,075
   * - o13
     - 2,718.6 x 1,700.0 um, 4.622 mm2
     - read 28, no strip
     - closes, 13 gcell edges short; -4.852 ns
     - repair buffers 33,379, u_lane_1 14,572, u_lane_0 3,482
   * - o14
     - 2,740.7 x 1,713.6 um, 4.696 mm2
     - read 28, no strip
     - fails: 1,208 nets across the block's edge against 920 tracks
     - repair buffers 46,456, u_lane_1 19,333, u_lane_2 6,947

Below 4.841 mm2 the band's south channel, which carries the lanes' Horner logic, the output queue and all
traffic between the west part and the band, falls under 100 um, and every outline either overflowed or missed
setup by more than the routed repair can take back. The release keeps the outline of o9.

Power grid
----------

The grid's met4 straps stood every 27.14 um, the kit's default, while static IR drop was 0.048% against 2% a rail
(run sf11). The specification (Routing and power grid) derives the rail drop for a pitch p as I R p^2 / 8 and finds
that a quarter of the budget allows p up to about 800 um, so the pitch follows from the channels instead: every
channel with rows must meet a strap of each supply, and the narrowest between macros is about 63 um. At 54.28 um
the straps take about 10% of met4's tracks and 7% of met2's in every channel, half of what they took.

.. list-table::
   :header-rows: 1

   * - Channel, 100 um wide
     - met4 tracks
     - taken by straps at 27.14 um
     - at 54.28 um
   * - any channel with rows
     - 108
     - about 22 (3.7 strap pairs)
     - about 11 (1.8 strap pairs)

A probe of run o9's placement found no cell whose rail reaches no strap of each supply without crossing a macro
(49,123 cells), and the grid's own connectivity check passed on both supplies. The rooms against the core's edges
get a strap along the edge from the grid. IR drop on the release layout is in the sign-off section below.

Core reset tree
---------------

The core reset reached its 3,233 loads through a chain of up to 28 repair buffers, and its paths closed only with
the synchronizer's clock branch set 0.2 ns early. The flow now builds a tree for it after global placement
(*JSC specification*, Reset and scan enable distribution). On the placement of r22 (trial rt):

.. list-table::
   :header-rows: 1

   * - Figure, estimates at ss
     - Repair chain, branch 0.2 ns early
     - Tree, branch evened out
   * - setup from the synchronizer, after the tree stage
     - +1.210 ns
     - +4.146 ns
   * - recovery, after the tree stage
     - +2.002 ns
     - +6.113 ns
   * - removal at ff, after the tree stage
     - +0.475 ns
     - +0.799 ns
   * - cells on the reset net
     - 413, up to 28 deep
     - 228, 11 deep

The tree stage stops when it finds no source or no loads: given ``u_core_reset.no_such_mux`` it stopped with
``reset tree: no instance or port u_core_reset.no_such_mux``.

The same tree for ``scan_en`` (trial tr2) took its 10,937 loads with 761 cells in place of the placer's 1,210,
but its 4.9 ns from the pin put the clock gates' test enables 1.7 ns late in the flow's timing (run o7, 575
failing endpoints after the tree stage; run o8, the same at 20 um read rooms, was stopped with it), and a kept tree
cannot be repaired. The tree stage now lets a clock gate copy join a kept net, on which o7 and o8 had first stopped. ``scan_en`` is left to the placer.

Cells the flow adds
-------------------

``scripts/added_cells.py`` sorts the cells that the layout adds by the step that added them and by unit. It
fails on any added cell that no naming rule places, and was seen to: on the release layout it first stopped on the
244 reset tree cells, for which a rule was then added.

.. list-table::
   :header-rows: 1

   * - Step
     - r22: cells, um2
     - o9: cells, um2
   * - placer and setup buffering
     - 14,636 / 89,128
     - 11,542 / 69,703
   * - logic rebuilt for setup
     - 908 / 5,555
     - 2,071 / 12,633
   * - slew and load repair
     - 1,105 / 9,134
     - 664 / 4,907
   * - reset tree
     - (in the two above)
     - 244 / 4,359
   * - hold repair
     - 1,318 / 6,787
     - 1,421 / 8,214
   * - clock tree, gates, delay cells and SRAM drivers
     - 2,880 / 48,263
     - 2,903 / 47,288
   * - port buffers, ties and antenna cells
     - 584 / 4,393
     - 627 / 4,600
   * - all added cells
     - 21,431 / 163,260
     - 19,472 / 151,703

Synthesis itself went from 50,416 cells (527,312 um2) to 49,979 (522,839 um2), since it reads the flow's
transition aim. The placer's buffering is the largest share in both. It comes from the placer's timing-driven
pass, which repairs slew, load and fanout as it places: at the 0.60 ns aim it took 88,818 um2, and at 0.75 ns
64,967 um2 on the same placement (trial x75). Keeping the placer's repairs virtual (trial p1) did not help: the
same buffers then came from the repair of detailed placement, and the placed area stayed within 1%. Of its buffers in r22's placement, 45% sit on nets that reach over
500 um from driver to farthest load, mostly within one unit (the lanes' and the output queue's wide nets of about
130 loads) and on ``scan_en`` (1,260) and the core reset (371). The 0.70 ns aim, the reset tree and the column's
shorter paths took 1,959 cells and 11,557 um2 off; with synthesis, the cells in the routed layout fell from
70,237 to 67,424.

Equivalence
-----------

Sign-off's RTL comparison of r22's netlist rested 924 of 33,332 compare points (the ghost solver's partial
products) on 20,000 random cycles. The project's own equivalence run proves the placed netlist equal to the RTL
at every output and macro pin, registers unpaired, which covers those products. On r22's routed netlist the same
run ended without an answer after 1,506 s of its 1,800 s budget (exit 2): the 439 copies of clock gates that the
tree stage adds have no partner in the RTL. The routed netlist's equivalence therefore rests on sign-off's
comparison alone.

Clock tree on the new floorplan
-------------------------------

Run o9 met setup and hold but not the clock tree: the own scripts read 3.687 ns of ``clk`` insertion at ss against
3.5 ns, and 0.413 ns of slew at 12 pins of the root's net and the first-halving heads against 0.40 ns. The latest
registers are the ghost fit's gated ones in the southwest, ten cells from the port: the root, a first-halving head
400 um down lane 1's read channel, a repeater, the part, a second repeater, two halvings, the gate's inverter, the
gate and its leaf. Trials on o9's placement, read at the tree stage on placement estimates at ss:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Latest register
   * - o9
     - as built
     - 3.426 ns
   * - o15
     - ``clk`` pin beside the west column (at a 4.696 mm2 outline, against 3.318 ns in lane 1's channel)
     - 3.455 ns
   * - t61
     - clock gates whose clock input is inverted moved up to the input of their driver (149 gates)
     - 3.405 ns
   * - t62
     - repeaters only on branches over 1,000 or 1,300 um
     - 3.426 ns (no change)
   * - t63
     - trunk nets split only over 1,300 um of wire (42 repeaters against 60)
     - 3.355 ns

The same flow on r22's floorplan (run y1) reached 3.397 ns at the tree stage and 3.590 ns in the own script, where
r22 had 3.104 and 3.346 ns. Rebuilt from its commit r22 gave 3.104 ns again (run z0), as it did with the reset
synchronizer's early branch taken out (z1) or with the grid of 54.28 um (z2). With the reset tree or the 0.70 ns aim
alone the tree stage read 3.27 to 3.46 ns (runs y2, y3, and y1 at the 0.60 ns aim: 3.391 ns). So the latest branch
of this tree moves by up to 0.35 ns with small changes of placement, and r22 met the limit by 0.15 ns on one draw.
None of the trials gains the 0.2 ns that the limit needs, and both clock targets stay open here. Both were met
later by buffered heads at the pin (*Clock heads and release 1.1*).

Release 1.1
-----------

Run r23 is the release flow (commit 97093b7) built by ``make signoff`` from a clean checkout with an empty
``build/`` and ``HOME``. It reproduced o9 to the cell (67,424 cells, +0.276 ns and +0.047 ns in the flow's routed
report). ``make signoff`` then stopped at the Liberty view check at ss:

::

    FAIL scan_out[1] setup: model 0.2177 ns against layout 0.2442 ns
    liberty ss_100C_1v60: FAIL, 670 port checks, largest difference 26.4 ps in setup and 12.2 ps in hold (tolerance 25 ps), 1 faults

The model puts the top's 1.113 cell derate on the block's wires inside its arcs, where the layout derates them by
1.05, and the longer clock wires of this floorplan put one port past the tolerance (r22: 17.2 ps). The sign-off
command was then run on a copy of r23's layout (run sf12) and ended in SIGNOFF FAIL on DRC:

::

    FAIL  drc          3 of 4 items passed, 2420 s
            fail rule/ct.1_b: 10 of 'ct.1_b : maximum length of mcon : 0.17um' at (592.37, 324.79) in jsc, ...

All ten markers sat at five ``sdfstp`` set pins on one net of the reset tree, where the router had dropped an li1
via inside the pin's own met1 shape, next to the cell's own contact, so the two contacts merged. ``scripts/pin_vias.py``
finds such vias in a DEF: on r23 it named exactly these five, on r22 none. Routing that one net again in a probe on
r23's database (trial t64) left none, so the detailed route stage now routes such nets again and stops if one is
left (commit 87a39f9).

Run r24 is that commit built by ``make gds`` from a clean checkout (``pin vias: 1 nets routed again``), with its
views by ``make -k views`` and the sign-off command on a copy of its layout (run sf13).

Sign-off of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~

Sign-off run sf13 (``signoff run signoff/jsc.toml -j 10 -D layout=build/release_r24 --record``, on a copy of r24's
DEF, GDS and netlists):

::

    PASS  slack        45 of 45 items passed, 425 s
    PASS  ir           2 of 2 items passed, 1150 s
    PASS  lvs          11 of 11 items passed, 1311 s
    PASS  drc          3 of 3 items passed, 2176 s
    OPEN  goals        1 of 2 items passed, 0 s
            fail die_area_um2: 4.8414e+06 (at most 4.557e+06)
    SIGNOFF OPEN jsc (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

The RTL comparison notes again that 924 of 33,332 compare points rest on 20,000 random cycles. ``make
signoff-scripts`` on r24's layout, with ``make eol-setup`` and ``make excerpts`` on sf13's parasitics
(``runs/eol_setup_excerpt.txt``, ``runs/clock_trunks_excerpt.txt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - r22 (sf11)
     - r24 (sf13)
   * - bounding box
     - 5.310 mm2
     - 4.841 mm2
   * - cells in the routed report
     - 70,237
     - 67,424
   * - utilization of the free core (own)
     - 44.3%
     - 54.3%
   * - setup at ss, function and shift mode
     - +0.074 / +0.378 ns
     - +0.278 / +0.278 ns
   * - hold at ff
     - +0.032 ns
     - +0.051 ns
   * - ``clk`` insertion at ss (own)
     - 3.346 ns
     - 3.687 ns, over 3.5 ns
   * - ``clk`` skew at ss (own)
     - 0.523 ns
     - 0.429 ns
   * - clock-tree slew at ss (own)
     - 0.387 ns
     - 0.413 ns at 12 pins, over 0.40 ns
   * - clock pins at tt (own)
     - 108 ps
     - 104 ps
   * - trunk nets on the double rule (own)
     - 1,874
     - 1,944
   * - static IR drop
     - 0.048%
     - 0.048%
   * - power
     - 152.8 mW
     - 149.9 mW
   * - DRC, LVS
     - clean
     - clean
   * - Liberty view at ss
     - 17.2 ps
     - 26.4 ps, over 25 ps

Scan flush, four-state reset, trunk report, utilization and end-of-life setup passed; clock slew and clock skew
(the insertion) failed. ``make views-faults`` and ``make signoff-scripts-faults`` were not run again on r24, and
``make signoff`` from the clean checkout did not reach the sign-off command (the Liberty view check stops it).
