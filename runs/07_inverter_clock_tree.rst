Inverter clock tree
===================

Run r15, the release layout of *Floorplan, clock tree and closure*, missed two targets that the project's own
scripts measure: ``clk`` insertion delay at ss (5.79 ns with the derates against 3.5 ns) and the slew at 12 clock
tree pins (largest 0.419 ns against 0.40 ns). The specification then held that the insertion limit could not be
met on this die, from a bound that counted buffer stages. This record covers the trials that rebuilt the tree with
inverters, the flow runs that routed it, and the closure that followed.

Trials on one placement
-----------------------

Each trial ran the tree stage alone on the placement of run r15 and read the tree with the flow's clock report on
placement estimates at ss_100C_1v60 with the derates (runs t28 to t59 in ``runs/runs.csv``). The buffer tree of run
r15 read 5.20 ns there (run t27), and 5.79 ns once routed and extracted by sign-off's rules.

Where the time went
~~~~~~~~~~~~~~~~~~~

The latest register of run r15, ``u_timing.limit_bound[2]``, was thirteen cells from the port: the root, two
repeaters, the first-halving head, two repeaters, a first-halving part, a repeater, the second and third halvings, a
delay cell, a tap and a leaf. The part stood at the die's south edge (984, 14), since the mean of its loads lay in a
macro and the nearest free square was there, and the path ran 900 um south past its registers and back. Each
``buf_16`` stage took 0.37 to 0.50 ns with the derate.

From the kit's Liberty at ss, with an input slew of 0.2 ns:

.. list-table::
   :header-rows: 1

   * - Cell
     - Input capacitance
     - Delay at 0.1 pF
     - Delay at 0.2 pF
     - Output slew at 0.2 pF
   * - ``buf_16``
     - 0.0133 pF
     - 0.345 ns
     - 0.425 ns
     - 0.324 ns
   * - ``clkbuf_16``
     - 0.0075 pF
     - 0.394 ns
     - 0.484 ns
     - 0.321 ns
   * - ``clkinv_16``
     - 0.0383 pF
     - 0.195 ns
     - 0.273 ns
     - 0.222 ns
   * - ``clkinv_8``
     - 0.0204 pF
     - 0.247 ns
     - 0.377 ns
     - 0.367 ns

A buffer is two stages with a small first one, so an inverter stage with the same load takes about two thirds of
the time. Its input is three times the load, which the trunk nets carry.

Trials
~~~~~~

.. list-table::
   :header-rows: 1

   * - Runs
     - Change
     - Latest register at ss
     - Finding
   * - t28
     - trunk, repeaters and taps as ``clkinv_16``; leaves and gates set upright
     - 4.44 ns
     - a ``clkbuf_1`` delay cell ahead of an inverter drove it at 0.79 ns of slew and made its branch the latest
   * - t29, t30
     - branch point turning each path from the pin least out of its way; repeaters over 800 um
     - 3.91, 3.72 ns
     - the zigzag is gone; three inverters stand at the pin (root, head, part)
   * - t31
     - t30 without evening out
     - 3.67 ns
     - the output queue's path has 13 cells, six of them repeaters put there by the net-length rule
   * - t32, t42
     - two-strength delay cells, cells taken out past the aim or over 0.30 ns of slew; evening out into taps
     - 3.53, 3.55 ns
     - skew 0.79 and then 0.46 ns
   * - t33 to t41
     - a trunk grown from the pin toward the middle of each half, with clusters at its ends
     - 4.18 to 6.27 ns
     - the clusters' gates crowd the last inverters (up to 67 loads on one net); rejected
   * - t43, t44
     - nets held to a capacitance that counts the inverters' inputs
     - 3.64, 3.52 ns
     - repeaters go in series on one branch, which takes no load off the net
   * - t45, t46
     - nets held to 1,100 or 1,400 um of wire on the shortest tree through their pins
     - 3.52, 3.66 ns (unevened)
     - 59 repeaters, against 102 with the sum of branches
   * - t47 to t50
     - no head inverter; three or four loads an inverter
     - 3.55 to 4.22 ns (unevened)
     - all slower; rejected
   * - t51, t52
     - the evening-out's aim following the latest register down
     - 3.27, 3.35 ns
     - skew 0.65 and 0.51 ns; rejected
   * - t53, t54
     - twins for trunk nets over 0.30 or 0.34 ns on the estimates, nets under 1,000 um
     - 3.19, 3.25 ns
     - chosen: t53
   * - t55 to t59
     - twins over 0.22 or 0.26 ns
     - 3.80 to 5.92 ns
     - twins of the root load the port; with the root kept single, twins climb to the heads; rejected

The tree stage stops if any leaf would drive its registers with an inverted clock. Run t60 gave it a bad input, the
tree of t53 with a non-inverting ``clkbuf_8`` in place of the inverting leaf, and the stage stopped with ``clock
trunk: leaf clk_leaf_1_1 drives its registers with an inverted clock``.

Flow runs
---------

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - Insertion and skew at ss, flow's routed report
     - Finding
   * - r16
     - t32
     - 3.48 ns at global route
     - the routed evening-out stopped on antenna diodes on clock nets, which have no output
   * - r17
     - t45
     - 3.81 ns, 0.607 ns
     - 24 pins at 0.41 to 0.43 ns after routing; routed trunk nets carry 10 to 40% more capacitance than their
       estimates
   * - r18
     - t53
     - 3.49 ns, 0.592 ns
     - own scripts on sign-off's extraction: insertion 3.510 ns and skew 0.608 ns at ss, tree slew 0.361 ns
       (passed), trunks, scan, reset and utilization passed; three port paths from ``sample_in_frame_start`` into
       early registers 0.043 ns short
   * - r19
     - r18 with a second routed evening-out round at 1.2 times a cell's delay
     - 3.50 ns, 0.563 ns
     - the mean arrival, to which the port delays refer, rose by 0.065 ns, and the port paths missed by 0.138 ns
   * - r20
     - r19 with the smallest delay cell allowed ahead of inverting leaves
     - 3.51 ns, 0.390 ns
     - port paths closed; one path from the core reset synchronizer into the ghost unit, through 36 buffers,
       missed by 0.040 ns
   * - r21
     - r20 with trunk twins at branch points, and the reset synchronizer's branch left out of the evening-out
     - 3.09 ns latest, 1.156 ns of skew on placement estimates
     - the twins at branch points took the latest register from 3.19 to 3.09 ns (unevened 3.10 ns); the
       synchronizer came 1.16 ns early, over the skew limit; stopped in detailed route
   * - r22
     - r21 with the reset synchronizer's branch aimed 0.2 ns before the latest register
     - 3.35 ns, 0.471 ns
     - setup +0.075 ns, hold +0.045 ns, no routing violation; the chosen layout

Runs r16 to r22 were built in the work tree from commit deaa90c with the changes named; run r22's flow is that of
commits b0f9071 and 47484e3, and ``make gds`` at them rebuilds no stage of r22. ``make gds`` on a clean checkout of
commit f876323, with an empty ``build/`` and an empty ``HOME``, gave the same DEF and netlist as r22, and a GDS whose
records differ only in the date stamps of its library and structure headers.

Run r22
-------

The own scripts (``make signoff-scripts`` but for the end-of-life report, which needs sign-off's parasitics) on the
layout of run r22, with sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Limit
   * - ``clk`` insertion at ss, tt, ff
     - 3.346 ns with the derates (3.027 ns without), 1.888 ns, 1.283 ns
     - 3.5 ns
   * - ``clk`` skew at ss, tt, ff
     - 0.523 ns (0.473 ns without derates), 0.279 ns, 0.183 ns; the earliest sink is the reset synchronizer
     - 0.6 ns
   * - clock-tree slew at ss, tt, ff
     - at most 0.387 ns (``clk_trunk_repeater_16/A``), 0.235 ns, 0.170 ns; clock pins at most 0.170 ns at ss
     - 0.40 ns
   * - clock-pin slew at tt
     - 108.0 ps
     - 150 ps
   * - trunk report
     - 1,874 trunk nets above 1,015 leaf nets, all on the double rule; 606 um of met1 and 870 um of met2 for pin
       access (1,477 um in all), none off met3 and met4 beyond it
     - met3 and met4, double width and spacing
   * - scan flush, reset simulation
     - 8 of 8 chains return their pattern; no unknown control output after reset, on the RTL and the netlist
     -
   * - utilization
     - 44.3% of the free core
     - 68%

The latest register is ``u_ghost.bins_write_data[24]``, behind a ghost clock-gate copy at the die's south edge; a
register is seven to ten cells from the port.

Sign-off
--------

Sign-off run sf11 (``signoff run signoff/jsc.toml -j 10 -D layout=build/release_r22 --record``, on a copy of run
r22's DEF, GDS and netlists) ended in SIGNOFF OPEN, with every check passed and only the die-area goal open:

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 23 s
    PASS  bench        14 of 14 items passed, 24 s
    PASS  coverage     3 of 3 items passed, 33 s
    PASS  structure    6 of 6 items passed, 85 s
    PASS  grid         7 of 7 items passed, 112 s
    PASS  placement    4 of 4 items passed, 236 s
    PASS  antenna      1 of 1 items passed, 244 s
    PASS  crossings    6 of 6 items passed, 269 s
    PASS  macros       11 of 11 items passed, 338 s
    PASS  equiv        6 of 6 items passed, 403 s
    PASS  parasitics   3 of 3 items passed, 472 s
    PASS  electrical   19 of 19 items passed, 473 s
    PASS  slack        45 of 45 items passed, 479 s
    PASS  corners      12 of 12 items passed, 534 s
    PASS  routing      6 of 6 items passed, 836 s
    PASS  exceptions   3 of 3 items passed, 922 s
    PASS  constrained  19 of 19 items passed, 922 s
    PASS  clocks       16 of 16 items passed, 922 s
    PASS  sdc          23 of 23 items passed, 923 s
    PASS  power        4 of 4 items passed, 1094 s
    PASS  gatesim      20 of 20 items passed, 1101 s
    PASS  ir           2 of 2 items passed, 1168 s
    PASS  mutants      2 of 2 items passed, 1191 s
    PASS  rtl          7 of 7 items passed, 1626 s
    PASS  lvs          11 of 11 items passed, 1642 s
    PASS  drc          3 of 3 items passed, 2605 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    OPEN  goals        1 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN jsc (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

Setup at ss_100C_1v60 with the end-of-life derate is met by 0.074 ns in function mode and 0.378 ns in shift mode,
and hold at ff_n40C_1v95 by 0.032 ns in both; the sign-off power is 152.8 mW (149.5 mW in r15), and static IR drop
0.048% on VDD and 0.043% on VSS. The record check wrote the run's figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Target
     - Run r22 (sf11)
     - Run r15 (sf9, sf10)
   * - setup at ss, function and shift mode
     - +0.074 ns and +0.378 ns
     - +0.047 ns and +0.599 ns
   * - hold at ff
     - +0.032 ns
     - +0.047 ns
   * - clk insertion at ss, tt, ff (own script)
     - 3.346 ns (3.027 ns without derates), 1.888 ns, 1.283 ns
     - 5.79 ns (5.21 ns without derates), 3.25 ns, 2.17 ns
   * - clk skew at ss, tt, ff (own script)
     - 0.523 ns, 0.279 ns, 0.183 ns
     - 0.468 ns, 0.314 ns, 0.256 ns
   * - clock-tree pins over 0.40 ns at ss (own script)
     - none, largest 0.387 ns
     - 12 a mode, largest 0.419 ns
   * - clock pins at tt (own script)
     - at most 108 ps
     - at most 108 ps
   * - trunk nets, wiring off met3 and met4 beyond pin access
     - 1,874, none
     - 933, none
   * - IR drop, DRC, LVS
     - 0.048%, clean, clean
     - 0.048%, clean, clean
   * - hand-off views
     - all built, each check passed (LEF 343 pins, Liberty within 17.2 ps at ss, SPEF fully annotated); every
       check refuses its damaged copy
     - all built, each check passed (Liberty within 20.2 ps at ss)

``make signoff-scripts-faults`` on r22's layout: the slowed clock tree, the trunk without its rule, the cut scan
chain, the register without reset and the utilization over the limit were each caught.

Not checked or not met: the die-area goal (5.310 mm2); DRC density, which the sign-off command does not check; the
SRAMs' timing, power and IR, which rest on their typical view and an estimate. The flow's own routed report counts
paths from ``scan_en`` into the register port and the clock gates, which neither sign-off mode times.

The excerpts ``runs/eol_setup_excerpt.txt`` and ``runs/clock_trunks_excerpt.txt`` were generated from run r22 and
sign-off run sf11 by ``make excerpts``; the end-of-life setup report reads +0.0743 ns in function mode and +0.3777 ns
in shift mode, with no endpoint below zero. ``make signoff-scripts`` passed all seven own checks on the layout. The
layout picture ``runs/r22_routed.png`` was drawn by ``flow/picture.tcl`` from r22's DEF.

