Clock heads and release 1.1
===========================

Run r24 met every target but two of the clock tree's and the die area: the own scripts read 3.687 ns
of ``clk`` insertion at ss against 3.5 ns, and 0.413 ns of slew at 12 pins of the root's net and the first-halving
heads against 0.40 ns. Its Liberty view at ss also missed its check by 1.4 ps. This record covers the cause and fix
of each, the trials on r24's placement, and release 1.1.

Cause
-----

The latest registers of r24 were the ghost fit's gated ones, ten cells from the port. The first three of those cells
stood within 40 um of the ``clk`` pin (extracted, ss, with the derates):

::

    clk_trunk_root/A          0.275 ns  slew 0.361   <- port, buf_2 driving cell
    clk_trunk_1_1_head/A      0.804 ns  slew 0.412   <- clk_trunk_root clkinv_16, 5 loads
    clk_trunk_repeater_1/A    1.182 ns  slew 0.224   <- clk_trunk_1_1_head clkinv_16, 470 um away

Every input of the block, ``clk`` too, is driven by a ``buf_2`` (*JSC specification*, Constraints). The root's
``clkinv_16`` loads it with 0.041 pF, so the clock reached the root 0.275 ns late at 0.36 ns of slew, and the root
itself then took 0.53 ns to drive the two heads and their three copies. The heads are inverters as well, so the
tree spent 0.80 ns at the pin before its first long branch. The heads' copies took the root's net 400 um down lane
1's read channel, and that net carried the 12 pins over 0.40 ns.

Fix
---

The heads are now ``clkbuf_16`` on the port's own net, one for each half, and the root is gone (commit ec30ba8).
A ``clkbuf_16`` has a fifth of the inverter's input load, and as a buffer it keeps the parity of the root and
inverting head that it replaces, so every branch below is unchanged and one stage shorter. A head's copy now stands
beside it at the pin, so the port's net stays within 40 um, and the evening out starts from the port's net.

Trials
------

All trials ran on r24's placement (the tree stage onward, 8 threads for h1, 4 for the others). Figures are the
latest register in the flow's clock report at ss with the derates, at the tree stage on placement estimates and
at global route.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Tree stage
     - Global route
     - Tree slew, tree stage
   * - r24
     - as built
     - 3.416 ns
     - 3.398 ns
     - 0.375 ns
   * - h1
     - ``clkbuf_16`` heads on the port's net, no root
     - 3.153 ns
     - 3.201 ns
     - 0.339 ns
   * - h2
     - h1, and gate copies for 8 registers within 40 um that drive them with no leaf (1,296 copies)
     - 3.491 ns
     -
     - 0.399 ns
   * - h3
     - h2 with the gates on the taps beside the leaves
     - 3.263 ns
     -
     - 0.358 ns
   * - h4
     - h1, trunk nets split only over 1,300 um of wire
     - 3.296 ns
     -
     - 0.421 ns
   * - h5
     - h4, gates whose input is inverted moved up to their driver's input
     - 3.211 ns
     -
     - 0.617 ns
   * - h6
     - h1 with a ``clkinv_8`` ahead of inverted gates
     - 3.189 ns
     - 3.297 ns
     - 0.351 ns
   * - h7
     - h1 with no copies of the heads
     - 3.734 ns
     - 3.744 ns
     - 0.890 ns
   * - h8
     - h1 with ``buf_16`` heads
     - 3.394 ns
     - 3.473 ns
     - 0.474 ns
   * - h9
     - h1 with gate copies for 24 registers within 120 um (one leaf each)
     - 3.260 ns
     - 3.417 ns
     - 0.327 ns
   * - h10
     - h1 with a ``clkbuf_16`` beside each trunk inverter that drives inverted gates (52 buffers)
     - 3.217 ns
     - stopped
     - 0.296 ns

Only h1 gained. A gate that drives its registers with no leaf (h2, h3) is no faster than the gate and its leaf,
since ``sdlclkp_4`` takes 0.45 to 0.5 ns into eight registers, and 1,300 copies crowd the trunk nets. The other
changes moved the latest branch by 0.04 to 0.3 ns either way, as small changes of placement did before (*Outline
recovery*, section Clock tree on the new floorplan). Without copies of the heads (h7) their nets passed 0.8 ns of
slew.

Run h1 was routed (8 threads) and read by the own clock script at ss: 3.442 ns of insertion with the derates
(3.113 ns without), skew 0.427 ns, and at most 0.352 ns of slew at the heads' inputs, against 3.687, 0.429 and 0.413
ns on r24. The latest registers are again the ghost fit's gated ones, now in the south:

::

    clk_trunk_1_1_head_twin1/A   0.279 ns  slew 0.366   <- port, buf_2 driving cell, 5 loads
    clk_trunk_repeater_3/A       0.882 ns  slew 0.295   <- head clkbuf_16, 430 um
    clk_trunk_1_1_4/A            1.221 ns
    ...
    u_ghost.u_solver.result[240]$_DFFE_PP_/CLK  3.451 ns  (flow's extraction)

Liberty view check
------------------

The model's clock-to-output arcs come out of the timer without derates, and a top puts its 1.113 cell derate on
the whole arc, wires included, where flat timing derates the block's wires by 1.05. Outputs are therefore compared
with a flat run whose nets take the cell derate, and inputs, whose setup and hold arcs the model writes with the
derates in them, with the flat run as before (commit 746501f). On r24's views:

.. list-table::
   :header-rows: 1

   * - Corner
     - Outputs, setup, before
     - Outputs, setup, after
     - Inputs, hold
   * - ss_100C_1v60
     - -26.4 ps (``scan_out[1]``)
     - -6.8 ps
     - -12.2 ps (``ghost_in_data[13]``)
   * - tt_025C_1v80
     - -16.5 ps
     - -1.9 ps
     - -6.2 ps
   * - ff_n40C_1v95
     - -12.8 ps
     - -1.2 ps
     - -2.8 ps

Comparing the inputs with the derated run instead reads them up to 17.6 ps optimistic (``scan_in[0]`` setup at
ss), so each direction keeps its own run. The tolerance stays 25 ps. On h1's views the largest difference at ss is
24.6 ps, on the hold of ``sample_in_frame_start``, where the model is pessimistic; its cause in the model was not
found. The check fails on a missing, empty or short slack file, and ``make views-faults`` adds an empty outputs run,
which it refused.

Release 1.1
-----------

Run r25 is commit 746501f built by ``make signoff THREADS=8`` from a clean checkout with an empty ``build/`` and
``HOME``. It reproduced r24's placement and h1's routed layout to the byte (67,912 cells, ``pin vias: 0 nets routed
again``), and every view check passed:

::

    liberty ss_100C_1v60: PASS, 670 port checks, ... largest difference 9.1 ps in setup and 24.6 ps in hold (tolerance 25 ps), 0 faults
    liberty tt_025C_1v80: PASS, 670 port checks, ... largest difference 2.3 ps in setup and 13.1 ps in hold (tolerance 25 ps), 0 faults
    liberty ff_n40C_1v95: PASS, 670 port checks, ... largest difference 1.5 ps in setup and 2.6 ps in hold (tolerance 25 ps), 0 faults

Its sign-off command was stopped at its start, since the record check would have compared its figures with those
of r24 in ``runs/signoff.csv``. Sign-off run sf15 (``signoff run signoff/jsc.toml -j 7 -D layout=build/release_r25
--record``, on a copy of r25's DEF, GDS and netlists) recorded them:

::

    PASS  slack        45 of 45 items passed, 522 s
    PASS  lvs          11 of 11 items passed, 1238 s
    PASS  ir           2 of 2 items passed, 1345 s
    PASS  drc          3 of 3 items passed, 1954 s
    OPEN  goals        1 of 2 items passed, 0 s
            fail die_area_um2: 4.8414e+06 (at most 4.557e+06)
    SIGNOFF OPEN jsc (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

``make signoff-scripts``, ``make signoff-scripts-faults`` and ``make views-faults`` ran on r25, the end-of-life setup
report on sf15's parasitics (``runs/eol_setup_excerpt.txt``, ``runs/clock_trunks_excerpt.txt``). Every own script
passed, and every fault was caught.

.. list-table::
   :header-rows: 1

   * - Figure
     - r24 (sf13)
     - r25 (sf15)
   * - setup at ss, function and shift mode
     - +0.278 ns, +0.278 ns
     - +0.248 ns, +0.409 ns
   * - hold at ff
     - +0.051 ns
     - +0.095 ns
   * - ``clk`` insertion at ss with the derates (without)
     - 3.687 ns (3.334 ns)
     - 3.442 ns (3.113 ns)
   * - ``clk`` insertion at tt, ff
     - 2.088 ns, 1.419 ns
     - 1.941 ns, 1.314 ns
   * - ``clk`` skew at ss, tt, ff
     - 0.429, 0.248, 0.177 ns
     - 0.427, 0.253, 0.180 ns
   * - largest clock-tree slew at ss, tt, ff
     - 0.413, 0.253, 0.188 ns
     - 0.352, 0.214, 0.159 ns
   * - clock pins at ss, at tt
     - 0.168 ns, 104 ps
     - 0.172 ns, 105 ps
   * - trunk nets on the double rule
     - 1,944
     - 1,943
   * - cells in the routed report
     - 67,424
     - 67,912
   * - utilization of the free core
     - 54.3%
     - 54.1%
   * - power, IR drop
     - 149.9 mW, 0.048%
     - 149.8 mW, 0.048%
   * - DRC, LVS
     - clean
     - clean

Run r26 is commit 8e74693, which adds these records and sf15's figures, built by ``make signoff THREADS=8`` from a
clean checkout with an empty ``build/`` and ``HOME`` in 79 minutes. Its layout equals r25's to the byte, and its
sign-off run sf16 and own scripts read as above:

::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN jsc (not signed off): 28 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults
    signoff-scripts: all 7 passed

The lock check is not applicable in a checkout outside the project's folder; in sf15 it passed. ``signoff run
--release`` was not run, since the die-area goal is open.

The insertion meets its limit by 0.058 ns, and the latest branch of this tree has moved by up to 0.35 ns with small
changes upstream of the tree stage, so that margin holds for this placement and no other.
