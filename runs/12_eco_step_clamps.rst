ECO 1 and release 1.4
=====================

Release 1.4 adds the STEP_CLAMPS counter at 0x0016 and reads ID 0x4A53_0104, as the block's first functional ECO
on release 1.3's routed database (*JSC specification*, Functional ECO 1). Release 1.3 stays as it was: a clean
checkout of cae3013 with an empty ``build/`` and ``HOME`` rebuilt it with ``make gds THREADS=6`` in 12.6 minutes (run
r31), equal to r29 to the byte in its final and placed DEF, its netlists and its synthesis; the GDS differs in its
header date. In that checkout, after a pull of d0afb6a, ``make eco THREADS=8`` built the release 1.4 layout in 6.8
minutes (run r33), equal to the byte to the working run g17, and sign-off run sf22 judged it with the ECO's own
configuration (``signoff run signoff/jsc_eco1.toml -j 7 --record``, 44 minutes).

The change
----------

The RTL, model, testbench and case generator change only in patches (``eco/``), which the build applies to a copy
in ``build/eco1/source``. The patched bench adds the run stepclamps and reads STEP_CLAMPS in every run's final reads;
the saturation and a clear meeting a count are checked by an own bench that looks inside the counter
(``make eco-counter-bench``), since sign-off's bench may not. The change's own netlist, synthesized from a module
that holds only the new logic at a third of the clock period, has 318 cells and 34 flops.

.. image:: r33_eco_cells.png
   :width: 480

The picture (run r33) shows the new cells highlighted: the counter and its clear strobe round the site at (830, 870)
um, the comparator by the step stage's registers at the bottom left, and the gates of the read data next to their
registers along the north of lane 0's macro and east of it.

What failed on the way
----------------------

Runs g1 to g15 ran the ECO stage as it stood in the working copy on top of cae3013, each on a copy of release 1.3's
routed database; g15's script is the one committed (5c70e6d). Each run's row in the run table gives its figures.

- The counter, placed by relaxation alone, spread over 800 um and missed by 8.2 ns (g1). Drawn to one site, its
  cells collapsed on a point and were legalized up to 271 um away (g7), so they are laid out round the site in the
  order of a walk through their nets.
- Sites in the channels beside the macros did not route clean: 12 to 1,200 violations stayed after 14 to 25 minutes
  of detailed routing, all at the site (g2 to g5). The site is now chosen from the routed wires: the place nearest
  the read data registers whose wire within 50 um is no more than the median place's, clear of the macros and their
  channels. New cells get a site of room on each side.
- The change synthesized for half the period put 20 levels on the counter (-6.8 ns, g8); for a third of it, 11 levels.
- The read data change lands on the block's latest path (review finding 1). The held address's own net carried the
  decode's far load at 2.9 ns of slew (-1.77 ns, g9); buffers at its pins could not be placed there (g10). The decode
  now stays by the held access and reads its deepest copies. A first change gate placed away from its register cost
  bits 0 to 2 1 ns (g11); every gate between the old and new next state now stands at the register.
- Readers of a start register pulled to the site loaded it with 700 um of wire (add_valid at 2.2 ns, g12), and a far
  scan link did the same (2.4 ns); readers now stay by their registers, and at most half the new flops go to one
  chain, at the nearest links. Isolation buffers at the step stage's registers found no room and made the slews
  worse (g14).
- The router's repair of the change's paths, with every start cell held and the tree nets kept, closed the counter
  (from -2.06 ns to +0.016 ns on the flow's extraction) once it could buffer the start nets that the change reads or
  drives (g15, built again from a clean checkout as r32).
- On r32 the own trunk script failed: the router had routed ``clk_trunk_3_6_6_clk`` again as a neighbour of a new net,
  with 1.2 um of met2 at (1609.31, 996.02) um. Holding the trunks to their layers, as the release's route stages do,
  did not stop it (g16), so the ECO stage routes a flagged trunk net again alone and checks it with the own trunk
  script (g17, r33). Sign-off run sf21 on r32 had passed 27 checks when it was stopped in DRC; it recorded nothing.

Sign-off
--------

Sign-off run sf22 on r33 ended in SIGNOFF OPEN with only the die-area goal open, under the configuration's own
pending row with release 1.3's reason. From its report:

::

    PASS  frozen       7 of 7 items passed, 617 s
            note: clock_tree: frozen.except allows 34 changes
    PASS  equiv        6 of 6 items passed, 1029 s
    PASS  rtl          7 of 7 items passed, 1733 s
            note: not a full proof: 919 of 33434 compare points rest on 20000 random cycles
    PASS  slack        45 of 45 items passed, 498 s
    PASS  electrical   19 of 19 items passed, 490 s
    PASS  mutants      2 of 2 items passed, 2064 s
    PASS  drc          3 of 3 items passed, 2603 s
            note: density was not checked
    OPEN  goals        5 of 6 items passed, 0 s
            fail die_area_um2: 4.8414e+06 (at most 4.557e+06) [open: ...]
    SIGNOFF OPEN jsc-eco1 (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

The [frozen] table keeps ports, pins, pin order, outline, placement and the clock tree against release 1.3's routed
DEF; its only exceptions are the 34 new registers, which are new sinks of the tree. The goals hold the ECO to no start
cell moved (0) or removed (0), at most 600 cells added (524) and at most 3,000 nets routed again (2,602).

The own scripts on r33 pass: clock slew (largest 0.363 ns at ss, clock pins at most 136.1 ps at tt), skew and
insertion (3.128 ns at ss with the derates, skew 0.385 ns), the trunk report (1,688 trunk nets, none off met3 and
met4), the scan flush through all eight chains at the ECO's stitching record (1,547 to 1,565 flops on ``clk``, 99 on
``reg_clk``), the four-state reset simulation on the patched RTL and its synthesis, utilization (54.7%), the counter's
own bench (41 of 90 clears met an increment), and end-of-life setup on sf22's parasitics. The own proof of the ECO
netlist against the patched RTL did not end (run eq33, below).

New paths
---------

On sign-off's parasitics at ss with the end-of-life derate (``make eol-setup`` on r33 with run sf22's SPEF), the
read data bits are the block's worst paths: ``held_address[1]`` to ``access_rdata[12]`` +0.195 ns, and bits 6, 3, 9
and 8 +0.218 to +0.290 ns, against +0.538 ns and +0.755 to +0.801 ns in release 1.3. Each passes one more gate, which
stands at its register. The counter's, comparator's and strobe's paths are not among the worst of the ``clk`` group,
whose worst (a lane's) has +0.599 ns. Hold at ff is +0.104 ns, as in release 1.3. The excerpt is in
``eco1_eol_setup_excerpt.txt``, and the trunk report's in ``eco1_clock_trunks_excerpt.txt``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (r29, sf19)
     - Release 1.4 (r33, sf22)
   * - cells in the routed report, without fill
     - 67,261
     - 67,785 (524 added by the ECO, as sign-off counts them)
   * - registers
     - 10,930
     - 10,964
   * - nets routed again
     - none
     - 2,602 (494 whose pins changed, the rest the router's neighbours)
   * - setup at ss with the end-of-life derate
     - +0.538 ns (``held_address[1]`` to ``access_rdata[12]``)
     - +0.195 ns, the same kind of path
   * - hold at ff
     - +0.104 ns
     - +0.104 ns
   * - ``clk`` insertion and skew at ss (own script)
     - 3.126 ns, 0.383 ns
     - 3.128 ns, 0.385 ns
   * - clock-pin slew at tt (own script)
     - 116 ps
     - 136.1 ps
   * - largest clock-tree slew at ss (own script)
     - 0.363 ns
     - 0.363 ns
   * - static IR drop, VDD and VSS
     - 0.053%, 0.048%
     - 0.053%, 0.048%
   * - power
     - 150.4 mW
     - 150.6 mW
   * - DRC, LVS
     - clean, clean
     - clean, clean
   * - utilization of the free core (own script)
     - 54.4%
     - 54.7%

What was not run or stays open
------------------------------

- The die area stays 6.2% over the goal, as in release 1.3; ECO 1 keeps the outline, and its configuration has its
  own pending row with the same reason.
- The own proof of the ECO netlist against the patched RTL (``make eco-equivalence``, run eq33 on r33, the same
  script by hand in r33's checkout) ended INCONCLUSIVE at its 30-minute budget: the routed netlist's clock gate copies have no partner in the RTL, and 1,148 registers stayed
  unpaired. Release 1.3's own chain pairs the copies in a routed-against-placed proof, for which the ECO has no
  placed netlist. It stays in ``make eco-scripts`` as a failing check; sign-off's equiv and rtl checks pass.
- ``make signoff`` was not run as one command over both layouts; its parts were run one by one: r31 (``make gds``),
  r33 (``make eco``), sf22, and the own scripts on r33. Release 1.3's own sign-off was not run again in this job.
- ECO 1 has no hand-off timing views (LEF, Liberty, SPEF, SDC) of its own; ``make views`` writes release 1.3's.
- The read data path to ``access_rdata`` has +0.195 ns at ss with the end-of-life derate, against +0.538 ns in release
  1.3, since every bit now passes one more gate.
- Clock-pin slew at tt rose from 116 to 136.1 ps on the leaves that took the new registers, within 150 ps.
- The change was synthesized for a third of the period and repaired by the router; the first estimate of 400 cells
  and 600 nets was missed (524 cells, 2,602 nets), and the goals hold the ECO to 600 and 3,000.
- The saturation and the clear meeting a count are tested on the RTL only, by the own counter bench; the netlists run
  sign-off's bench, which may not reach inside the counter.
- Mutants 11 and 26 survive, as in release 1.3.
