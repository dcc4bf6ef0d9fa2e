Clock insertion margin and release 1.3
======================================

Release 1.2 (run r27) met the 3.5 ns ``clk`` insertion limit at ss with the derates by 0.127 ns (3.373 ns), against
an aim of 3.15 ns, 0.35 ns inside the limit (*JSC specification*, Clock tree). This record covers where the latest
branches spent their time on the release placement, the trials k0 to k9 on that placement, trial k10 on release
1.1's placement, and release 1.3, which takes the changes.

Where the time went
-------------------

``make clock-branches`` (commit 759d069) lists every register and macro clock pin with its arrival at ss with the
derates on the own check's extraction, and its arrival without the delay cells on its way, each cell's delay taken
as the later of its edges. On r27's layout:

::

    clock branches: 10847 clock pins, 2008 delay cells
    latest with delay cells: 3.373 ns at u_lane_2.previous_bank\[5\]\[4\]$_DFFE_PN0P_
    latest without delay cells: 3.289 ns at u_timing.staged_coef\[6\]$_DFFE_PN0P_; median 2.682 ns, earliest 2.009 ns
    over 3.15 ns: 3533 pins with delay cells, 451 without
    0 repeaters on the way: 1742 pins, without delay cells median 2.468 ns, latest 2.790 ns
    1 repeaters on the way: 4877 pins, without delay cells median 2.514 ns, latest 2.880 ns
    2 repeaters on the way: 3999 pins, without delay cells median 3.004 ns, latest 3.289 ns
    3 repeaters on the way: 229 pins, without delay cells median 2.996 ns, latest 3.267 ns

Two things set the insertion:

- The latest register was behind a delay cell. ``clk_pad_1937`` (``clkbuf_2``, 0.310 ns), put in by the evening-out
  on the routed wires, took its branch to 3.373 ns, 0.084 ns past the latest register without delay cells. Those
  rounds aim at the flow's own latest register, on the flow's extraction, which read a different branch as the
  latest than sign-off's extraction does.
- Without delay cells, the latest branches were those with two trunk repeaters, 3.00 ns at the median against
  2.51 ns with one. A step of 800 um put two repeaters on each path of 1.6 to 2.4 mm round the macros, and each
  takes 0.24 to 0.26 ns. The latest, to the timing model's staged coefficients, also passed a head at the pin that
  drove its net in 0.418 ns and a ``clkbuf_8`` pin buffer of 0.345 ns.

Trials
------

Each trial runs the tree stage, global route and detailed route of the flow at its commit on a copy of the release
placement (``6_dplace.odb`` of r27), with the settings given on the make command line, at 4 threads. Trial k0, with
no change, reproduced r27's routed DEF and netlist to the byte. "Own check" is ``clk`` insertion at ss with the
derates from ``make check-clock-skew``, and "without delay cells" is from ``make clock-branches``, both on the
trial's routed layout. Setup and hold are the flow's routed report at ss. Trials k3 to k6 changed the tree scripts
in the trial's copy only; none of those changes was kept.

.. list-table::
   :header-rows: 1

   * - Run
     - Change against release 1.2
     - Tree stage, estimates
     - Flow's routed report
     - Own check
     - Without delay cells
     - Setup, hold
   * - k0
     - none
     - 2.997 ns
     - 3.383 ns
     - 3.373 ns
     - 3.289 ns
     - +0.431, +0.103 ns
   * - k1
     - ``CTS_BALANCE_MARGIN=0.20`` (delay cells aim 0.20 ns below the latest register on estimates)
     - 2.997 ns
     - 3.373 ns
     - 3.310 ns
     - 3.310 ns
     - +0.207, +0.105 ns
   * - k2
     - k1 and ``CTS_TRUNK_BRANCH=1000 CTS_TRUNK_NET=1300`` (repeater steps of 1,000 um, trunk nets split over
       1,300 um)
     - 2.906 ns
     - 3.314 ns
     - 3.289 ns
     - 3.217 ns
     - +0.340, +0.099 ns
   * - k3
     - k1, and any net that drives a clock gate held to the gates' 0.17 ns slew aim
     - stopped after the tree stage: the rule also gave twins to trunk repeaters that drive gates, and the latest
       register on estimates came 0.10 ns later than in k1
     -
     -
     -
     -
   * - k4
     - k1, and a gate's inverter held to the gates' 0.17 ns slew aim
     - 2.997 ns
     - 3.370 ns
     - 3.320 ns
     - 3.299 ns
     - +0.554, +0.098 ns
   * - k5
     - k2, and after routing each delay cell whose branch is later than the latest register without delay cells
       taken out before the routed rounds
     - 2.906 ns
     - 3.314 ns
     - 3.289 ns
     - 3.217 ns
     - +0.340, +0.099 ns
   * - k6
     - k5 and k4's gate-inverter aim
     - 2.906 ns
     - 3.314 ns
     - 3.289 ns
     - 3.217 ns
     - +0.340, +0.099 ns
   * - k7
     - k2 and ``CTS_PIN_BUFFER=sky130_fd_sc_hd__clkbuf_16``
     - 2.853 ns
     - 3.223 ns
     - 3.196 ns
     - 3.127 ns
     - +0.531, +0.106 ns
   * - k8
     - k7, ``CTS_TRUNK_SLEW=0.27`` and k9's routed aim
     - 2.932 ns
     - 3.202 ns
     - 3.161 ns
     - 3.161 ns
     - +0.526, +0.109 ns
   * - k9
     - k7, and the routed rounds aim 0.08 ns below the flow's latest register (``CTS_ROUTED_BALANCE_MARGIN``)
     - 2.853 ns
     - 3.200 ns
     - 3.126 ns
     - 3.126 ns
     - +0.537, +0.108 ns

What each showed:

- k1: with the delay cells of the tree stage aimed 0.20 ns low, no branch came out past the latest register
  without delay cells; the max fell by 0.063 ns, but the flow's routed setup fell to +0.207 ns.
- k2: one repeater where there were two on the long paths; the latest without delay cells came 0.093 ns earlier,
  the trunk has 62 repeaters and twins against 86, and the delay cells of the routed rounds again overshot, by
  0.072 ns.
- k4 and k6: few gate inverters are heavy (8 of 167 read over 0.20 ns routed in k0). k4's latest register came
  0.010 ns later than k1's, and k6's layout equals k5's to the byte. The setting was not kept.
- k5: at the start of the routed rounds no delay cell of the tree stage was past the latest register without
  delay cells on the flow's extraction, so none was taken out and the layout equals k2's to the byte. The overshoot comes from
  the routed rounds themselves. The step was not kept.
- k7: a ``clkbuf_16`` at the pin drives the heads' net (about 0.05 pF) at 0.14 ns of slew instead of 0.22 ns; the latest
  register came 0.09 ns earlier, with and without delay cells, and routed setup rose to +0.531 ns.
- k8: twins on trunk nets over 0.27 ns on estimates made the tree stage's latest register 0.08 ns later than k7's,
  and the routed one 0.035 ns later than k9's. The setting was not kept.
- k9: with the routed rounds aimed 0.08 ns below the flow's latest register, the latest register with delay cells
  is the latest without them, 3.126 ns.

k9's own scripts on its routed layout:

::

    clock skew: PASS, insertion at most 3.126 ns (limit 3.5), skew at most 0.383 ns (limit 0.6), 6 corner and mode runs
    tt_025C_1v80: clock pins at most 116.0 ps, within 150 ps
    clock slew: PASS, largest 0.363 ns against 0.40 ns (6 corner and mode runs, 17272 pins each)
    clock trunks: PASS, 1688 trunk nets above 1477 leaf nets, all on a double rule (met1 698 um, met2 994 um,
      met3 54162 um, met4 57898 um, met5 0 um, off met3/met4 0 um, pin access 1692 um)

and its branch report:

::

    clock branches: 10847 clock pins, 1268 delay cells
    latest with delay cells: 3.126 ns at u_ghost.u_solver.result\[204\]$_DFFE_PP_
    latest without delay cells: 3.126 ns at u_ghost.u_solver.result\[204\]$_DFFE_PP_; median 2.510 ns, earliest 1.695 ns
    over 3.10 ns: 88 pins with delay cells, 88 without
    over 3.15 ns: 0 pins with delay cells, 0 without
    1 repeaters on the way: 7032 pins, without delay cells median 2.536 ns, latest 3.126 ns
    2 repeaters on the way: 1352 pins, without delay cells median 2.991 ns, latest 3.119 ns
    way to u_ghost.u_solver.result\[204\]$_DFFE_PP_, 3.126 ns without delay cells:
      clk_trunk_pin clkbuf_16 at (1275, 1714) um: 0.346 ns, output slew 0.137 ns
      clk_trunk_1_1_head clkbuf_16 at (1270, 1705) um: 0.518 ns, output slew 0.358 ns
      clk_trunk_repeater_1 clkinv_16 at (1184, 1006) um: 0.358 ns, output slew 0.252 ns
      clk_trunk_1_1_3 clkinv_16 at (846, 552) um: 0.400 ns, output slew 0.331 ns
      clk_trunk_2_1_5 clkinv_16 at (864, 411) um: 0.421 ns, output slew 0.302 ns
      clk_trunk_3_2_5 clkinv_16 at (769, 299) um: 0.383 ns, output slew 0.265 ns
      u_ghost.u_datapath_gate.u_cell_copy9_twin40_twin318 sdlclkp_4 at (764, 321) um: 0.518 ns, output slew 0.181 ns

The release takes k9's settings (commit baf6aac). With one repeater fewer on the long paths, the head at the pin now
drives a 700 um net to its repeater, at 0.358 ns of slew, and that pin is the tree's largest slew at ss (0.363 ns
against 0.40 ns, where r27 had 0.347 ns).

On another placement
--------------------

Trial k10 ran the tree stage, global and detailed route of baf6aac on a copy of r25's placement (release 1.1), at 4
threads, to see how far the margin moves with the placement:

.. list-table::
   :header-rows: 1

   * - Figure, own check at ss on the routed layout
     - r29 (release placement)
     - k10 (r25's placement)
   * - ``clk`` insertion with the derates
     - 3.126 ns
     - 3.236 ns
   * - latest without delay cells
     - 3.126 ns
     - 3.236 ns
   * - largest clock-tree slew
     - 0.363 ns
     - 0.454 ns at ``clk_trunk_1_2_4_twin567_twin755/A`` and 0.441 ns at the output of a head's fourth twin, two
       pins over the 0.40 ns limit
   * - flow's routed setup, hold
     - +0.537, +0.108 ns
     - +0.242, +0.106 ns

On r25's placement the margin is 0.264 ns, so the latest branch still moves by about 0.11 ns with the placement, and
the tree breaks the slew limit: the tree stage already read 0.423 ns there on estimates, since the twins that the
longer trunk nets called for climbed to the heads (a head with four generations of twins) and the four rounds of
the slew repair ended with the net still over its aim. The release layout passes at 0.363 ns, but the settings of
baf6aac are not shown to hold the slew limit on another placement; a new placement needs the own slew script's
result before it is taken.

Release 1.3
-----------

Run r29 is commit baf6aac built by ``make gds views`` from a clean checkout with an empty ``build/`` and ``HOME``
(25 minutes at 8 threads). It reproduced k9's routed DEF and netlist to the byte, on release 1.2's placement (the
placed DEF of r29 equals r27's), and every view check passed. Sign-off run sf19 (``signoff run signoff/jsc.toml -j 7
-D layout=build/release_r29 --record``, on a copy of r29's DEF, GDS and netlists):

::

    PASS  slack        45 of 45 items passed, 474 s
    PASS  ir           2 of 2 items passed, 1369 s
    PASS  lvs          11 of 11 items passed, 1384 s
    PASS  drc          3 of 3 items passed, 1904 s
    OPEN  goals        1 of 2 items passed, 0 s
            fail die_area_um2: 4.8414e+06 (at most 4.557e+06)
    SIGNOFF OPEN jsc (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r27 (sf17, own scripts on e3)
     - r29 (sf19, own scripts on r29)
   * - cells in the routed report
     - 68,220
     - 67,261
   * - delay cells in the ``clk`` tree
     - 2,008
     - 1,268
   * - trunk nets on the double rule (own)
     - 2,474
     - 1,688
   * - ``clk`` insertion at ss, tt, ff (own)
     - 3.373, 1.907, 1.295 ns
     - 3.126, 1.773, 1.207 ns
   * - ``clk`` skew at ss, tt, ff (own)
     - 0.427, 0.275, 0.198 ns
     - 0.383, 0.247, 0.177 ns
   * - clock-tree slew at ss (own)
     - 0.347 ns
     - 0.363 ns
   * - clock pins at tt (own)
     - 110 ps
     - 116 ps
   * - setup at ss with the end-of-life derates
     - +0.431 ns (function), +0.782 ns (shift)
     - +0.538 ns in both modes, a ``reg_clk`` to ``clk`` path under its bound; ``clk`` paths +0.602 ns
   * - hold at ff
     - +0.096 ns
     - +0.104 ns
   * - power
     - 154.3 mW
     - 150.4 mW
   * - static IR drop, VDD and VSS
     - 0.052%, 0.048%
     - 0.053%, 0.048%
   * - utilization of the free core (own)
     - 55.2%
     - 54.4%
   * - Liberty view at ss, tt, ff
     - 7.7, 4.7, 1.3 ps
     - 7.7, 2.0, 1.6 ps
   * - DRC, LVS
     - clean
     - clean

Scan flush (8 of 8 chains), four-state reset on the RTL and the synthesized netlist, utilization and the routed
netlist's equivalence with the placed one passed on r29, and ``make views-faults`` and ``make signoff-scripts-faults``
caught every fault on it. The end-of-life setup report on sf19's parasitics reads +0.538 ns in both modes.

Run r30 is ``make signoff`` from a clean checkout of commit 632e374, which holds sf19's figures, with an empty
``build/`` and ``HOME``. It reproduced r29's DEF and netlists to the byte (the GDS differs only in its header's
date), and its sign-off command (run sf20) ended in SIGNOFF OPEN with 28 checks passed, only the die-area goal open,
and the record check within 2% of sf19's figures (18 of 18). The whole run took 81 minutes, and all 8 own scripts
passed in it: clock slew, skew and trunks, scan flush, reset, utilization, the routed netlist's equivalence with the
placed one, and the end-of-life setup report (+0.538 ns in both modes).
