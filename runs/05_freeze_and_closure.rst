RTL freeze and runs r3 to r12
=============================

Sign-off run sf2 left three failures that only the RTL could mend: the reset crossing, the setup misses from
``sample_in_valid`` and, found while reading its paths, the lane clock-gate enables behind the same input. Three RTL
changes followed, each with bench, coverage and mutants run on it, and the RTL was then frozen. The flow was changed
for the remaining misses, and runs r3 to r12 took the frozen RTL to GDS. Run r12 is the flow as committed in
2ad00cb, and sign-off run sf7 was made on it.

RTL changes and freeze
----------------------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - f31da91
     - reset synchronizer's test select as a kit mux cell
     - sf2 crossings: synthesis folded the described select into the flops' reset, so the raw reset reached every
       clk reset pin in function mode
   * - f31da91
     - input beat register loads whenever the port is ready
     - sf2 setup: ``sample_in_valid`` drove 64 enables, -0.113 ns at ss
   * - cb58449
     - lane clock gates open on the registered lane selects
     - sf2 setup: ``sample_in_valid`` reached the gates' enable check, -0.06 ns after routing and -1.8 ns on global
       routes in run r3

RTL freeze is declared at commit cb58449. Bench, coverage and mutants on it (``signoff run --only
lock,design,bench,coverage,mutants``) passed: coverage at the bars, 26 of 30 mutants caught in the full draw and 20 of 20
in control logic. The survivors and why no bench catches them:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why it survives
   * - 10
     - the host-side ``waiting`` flag loses its reset
     - the flag is cleared on every ``reg_clk`` edge while the port is blocked, which lasts five edges after each
       reset, so no value left in it is seen; the four-state simulator does flag it (control output unknown)
   * - 11
     - saturation compare of FIT_COUNT with bit 21 inverted
     - the count can only rise by one a fit and would need about 4.3e9 fits, over 2.2e12 cycles, to differ
   * - 22
     - the bins collision compare stuck at 0
     - the same-address read that it lets through is answered by the RAM model with the old word, which the
       interface allows; a model returning undefined data there fails it (11 errors in ``test=ghost``)
   * - 26
     - a bit of the slot term in a lane's gate enable inverted
     - ``valid_line`` is non-zero in every slot after a take, so the term is covered and the mutant is equivalent

``test=ghost`` gained host reads and writes of the ghost bins while bins arrive (commit 02190ce); its write check
failed with 16 errors on a copy of the RTL that lets host bins writes land.

Flow changes
------------

- ``and2_0`` is kept out of synthesis and repair. Each of the 17 npc.2 markers of sf2 lay at the left edge of an
  ``and2_0`` against ``o21ai_0``, ``o21ai_1`` or ``decap_12``, none at a tie cell.
- Port buffers are ``buf_6`` at inputs and ``buf_4`` at outputs, then fixed, since repairs had removed nine.
- The layout aims at 0.60 ns of data slew, because sign-off's extraction read up to 0.96 ns where the layout's
  own read 0.75 ns.
- Leaf buffers over 0.20 ns at ss are sized up, and one at the largest size gets a twin for the far half of its
  registers. A clock gate whose output is over 0.20 ns is sized up too (commit adf4b38).
- Each SRAM clock buffer sits at its pin, fed from the nearest leaf's net.
- The tree is no longer evened out after routing.
- Every clock net above the leaves is held to met3 and met4, and to 1.3 times its pins' span plus 60 um, before
  global and before detailed routing (commits ce2c74f and adf4b38).
- The repair after detailed routing prices its rounds with the max extraction rules, which sign-off's slow corner
  also reads, aims 0.10 ns past the routed margin, and may close a narrow miss by moving the clocks of late
  registers (commit 119c0b8).
- A register that captures a port path with under 0.25 ns of setup slack after the repair, and is the only load
  of its leaf, gets a clock delay cell ahead of its leaf buffer: ``clkdlybuf4s15_1`` (about 0.41 ns at ss) where
  its launch and hold slack leave 0.45 ns, else ``clkbuf_1`` (about 0.23 ns) where they leave 0.25 ns. The net
  between the two takes the trunk rule and layers (commit 2ad00cb).

Runs
----

.. list-table:: Runs r3 to r7 and the trials between them (the flow's own timer, ss setup and ff hold, clk tree at
   ss on the flow's extraction; c runs were made from work trees and are not reproducible from a commit)
   :header-rows: 1

   * - Run
     - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - clk insertion, skew (ns)
     - Result
   * - r3
     - detailed route
     - -1.665
     - +0.023
     - 4.59, 0.90
     - tree built on rule-based estimates; first attempt stopped at the fill check on the conb_1 padding
   * - r4
     - detailed route
     - -0.227
     - +0.112
     - 5.38, 0.73
     - the tree evened out after routing, with delay buffers in the trunk
   * - r5
     - detailed route
     - -0.127
     - +0.091
     - 4.53, 0.66
     - the flow as committed in 75a12dd; 0 router violations, 0 antennas; sign-off run sf3
   * - c1
     - detailed route
     - -0.860
     - +0.131
     - 4.62, 0.95
     - twins also for buffers that feed gate copies, placed among the far loads; rejected
   * - c2
     - detailed route
     - -0.124
     - +0.116
     - 4.56, 0.58
     - trunk nets held to met3-met4 with a length bound: trunk report clean
   * - r6
     - detailed route
     - -0.036
     - +0.114
     - 4.46, 0.55
     - c2 and gate sizing, as committed in adf4b38; sign-off run sf4
   * - c4
     - global route
     - -1.177
     - 
     - 4.73, 0.62
     - tree buffers at most 500 um apart: tree slew 0.45 ns against 0.54 ns, but 0.5 ns more insertion; stopped
   * - c5
     - detailed route
     - -0.065
     - +0.114
     - not kept
     - post-route repair aimed 0.10 ns further on the platform's rules, which read +0.18 ns; rejected
   * - r7
     - detailed route
     - +0.045
     - +0.129
     - 4.46, 0.55
     - post-route repair on the max rules (c6, the same layout), as committed in 119c0b8; sign-off run sf5
   * - r8
     - detailed route
     - +0.137
     - +0.129
     - 4.46, 0.57
     - ``sample_in_ready`` moved to a later leaf whose buffer was 257 um away: 154 ps at its clock pin at tt
   * - r9
     - detailed route
     - +0.045
     - +0.129
     - 4.46, 0.55
     - only leaves with a load within 30 um: none was late enough, and the layout equals r7 (work tree)
   * - r10
     - detailed route
     - +0.138
     - +0.129
     - 4.46, 0.57
     - a clock delay buffer as ``sample_in_ready``'s own leaf buffer, as committed in a54f325; sign-off run sf6;
       the incremental route left 47 um of met1 on ``clknet_6_7__f_clk``
   * - r11
     - detailed route
     - +0.138
     - +0.129
     - 4.46, 0.57
     - delay cell ahead of the leaf buffer; ``a_write_enable`` had too little room for it (work tree)
   * - r12
     - detailed route
     - +0.147
     - +0.129
     - 4.46, 0.57
     - delay cells for ``sample_in_ready`` and ``a_write_enable``, as committed in 2ad00cb; sign-off run sf7

Run r3 had two faults. The tree was built on the rule-based estimates, and it routed worse than the one built on the
plain estimates. The port buffers were fixed at the smallest size, which cost the sample inputs 1.8 ns on global
routes. Its first attempt also stopped after fill, because the conb_1 padding set in the routing stage made the
placement check count fill cells as violations. Run r4 fixed both and showed that evening out the routed tree took
insertion to 5.38 ns.

Clock tree experiments
----------------------

The tree builder was run on the placed design with other settings, and the tree was judged on the flow's clock report
at ss before any repair. Sink clusters of 40 or 30 registers, a relaxed slew aim, gate copies for 24 to 64 registers
without a tree below them, the builder's own gate cloning and gate copies for 80 registers within 200 um all gave
insertion between 3.9 and 4.6 ns and no lower skew. A tree built level by level by an own script, with the clock gate
as the level above the leaf buffers and trunk buffers driving up to four cells within 1,000 um of wire, needed ten
levels and read 5.65 ns, with 0.5 to 0.65 ns a level. Run c4 bounded the distance between tree buffers to 500 um:
the tree's own slew fell, but insertion rose by 0.5 ns at the tree step.

In run r5 the pins of the tree over 0.40 ns at ss were of three kinds: clock-gate copies on a buffer whose net runs
round an SRAM (``clknet_leaf_347_clk``: 1.8 mm of wire for six gates within 0.8 mm), trunk nets whose two ends lie
on either side of an SRAM (``clknet_5_5_0_clk``: 1.5 mm for a span of 435 um across ``u_lane_1.u_macro_a``), and
gate copies of the smallest size driving their buffers. The tree builder places its buffers without regard to the
macros between them. Run c1 gave the buffers that feed gate copies twins among their far loads, which moved the
long wire one level up and took skew to 0.95 ns; gate sizing alone (r6) cured the third kind.

The router kept the clock layer range only on the nets that reach no register or macro clock pin, and it took a
clock gate's ``CLK`` for such a pin: in r5 306 trunk nets carried 3.2 mm of met1 and 5.8 mm of met2 wiring away from
their pins. Holding each trunk net to met3-met4 with a length bound before both route stages left 28 um of met1 and
257 um of met2, all within 5 um of a pin (r6). It also took 0.08 ns off the skew at ss (c2 against r5). The length bound did not
shorten the nets that run round an SRAM.

Port paths and useful skew
--------------------------

The ports' delays are referred to the clock's mean sink arrival (``at_mean_arrival`` in the SDC). In r6 and r7 the
register ``u_sample_input.sample_in_ready`` captured ``sample_in_valid`` on a leaf 0.78 ns earlier than that mean,
after 1.5 mm of wire out to the sample input's control logic and 0.6 mm back, and through a scan flop's 0.66 ns
setup time at ss. The flow's timer read -0.036 ns there (r6), while the routed repair, pricing its rounds with the
platform's own extraction rules, read +0.09 ns and left it. With the max rules it reached +0.045 ns (r7), and
sign-off still read -0.054 ns. The tree builder's own allowance for late inputs changed nothing, since the path
is not late on placement estimates (c7). Moving the register to a later leaf closed the path but stretched the
leaf (r8) or found no leaf near enough (r9). A clock delay buffer as its own leaf buffer (r10) closed it, and
sign-off run sf6 then missed by 0.036 ns at ``u_lane_1.a_write_enable``, whose leaf buffer drives 150 um of wire,
too much for a delay cell. The delay cell now goes ahead of the leaf buffer, chosen by the room that the
register's launch and hold slack leave (r11, r12). These incremental routes also rerouted a trunk net 900 um away,
``clknet_6_7__f_clk``, with 47 um of met1 along the west edge of ``u_lane_1.u_macro_a``, and holding the trunks'
layers again before them did not prevent it (r12).

Sign-off runs
-------------

Run sf3 (``signoff run signoff/jsc.toml -j 8 -D layout=build/release6``, the layout of r5) ran every check. All
passed on the design: setup +0.061 ns (func, ss_100C_1v60, ``sample_in_valid`` to ``u_lane_2.b_write_enable``),
hold +0.120 ns, shift setup +0.177 ns, DRC clean, LVS clean. It ended SIGNOFF FAIL only because two rows of the
pending list (setup at ss and clock-pin slew at tt) named items that now passed; they were taken off.

Run sf4, on r6, missed setup at ss by 0.113 ns at two endpoints behind ``sample_in_valid`` (TNS 0.218 ns), where
the flow's own timer read -0.036 ns and the routed repair, on the platform's rules, +0.09 ns. The 26 checks that
had finished before it was stopped in drc passed, clocks among them.

Run sf5, on r7, ran every check: 28 passed, DRC and LVS clean, and setup at ss failed by 0.054 ns at
``u_sample_input.sample_in_ready`` and by 0.026 ns at ``u_lane_1.a_write_enable``, both behind ``sample_in_valid``.

Run sf6, on r10, missed setup at ss by 0.036 ns at ``u_lane_1.a_write_enable`` alone; it was stopped in lvs and
drc once r10 was found wanting, with the 25 checks before them passed.

Run sf7 is the sign-off of record, on r12 (``signoff run signoff/jsc.toml -j 11 -D layout=build/release_r12
--record``); its figures are in ``runs/signoff.csv``:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 15 s
   PASS  bench        14 of 14 items passed, 29 s
   PASS  structure    6 of 6 items passed, 72 s
   PASS  grid         7 of 7 items passed, 105 s
   PASS  coverage     3 of 3 items passed, 134 s
   PASS  antenna      1 of 1 items passed, 170 s
   PASS  crossings    6 of 6 items passed, 254 s
   PASS  placement    4 of 4 items passed, 258 s
   PASS  macros       11 of 11 items passed, 263 s
   PASS  equiv        6 of 6 items passed, 283 s
   PASS  parasitics   3 of 3 items passed, 410 s
   PASS  electrical   19 of 19 items passed, 410 s
   PASS  slack        45 of 45 items passed, 417 s
   PASS  corners      12 of 12 items passed, 439 s
   PASS  exceptions   3 of 3 items passed, 778 s
   PASS  clocks       16 of 16 items passed, 778 s
   PASS  constrained  19 of 19 items passed, 778 s
   PASS  sdc          23 of 23 items passed, 780 s
   PASS  power        4 of 4 items passed, 822 s
   PASS  ir           2 of 2 items passed, 916 s
   PASS  gatesim      20 of 20 items passed, 918 s
   PASS  mutants      2 of 2 items passed, 959 s
   PASS  routing      6 of 6 items passed, 1043 s
   PASS  rtl          7 of 7 items passed, 1321 s
   PASS  lvs          11 of 11 items passed, 1468 s
   PASS  drc          3 of 3 items passed, 2382 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS jsc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Notes in the report: setup at ss is met by 0.016 ns (``sample_in_valid`` to
``u_timing.lanes[2].u_lane.prepared[1]``), shift setup by 0.127 ns, hold at ff by 0.122 ns; paths through the SRAMs
are estimates, since their timing views are typical only and ``constraints/derate.tcl`` scales them by over 2 at
ss; IR drop is static with ideal supplies over the 70 met5 pin shapes of each rail (0.05% on VDD, 0.04% on VSS);
mutants 14 and 16 are set aside by the command's rule; equivalence compares the final netlist with ``scan_en`` = 0.

Own sign-off scripts on r12
---------------------------

``make signoff-scripts`` on the layout of r12 (``build/checks``):

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - clock slew
     - fail, 47 tree pins over 0.40 ns at ss in each mode, largest 0.584 ns at
       ``u_lane_2.u_clock_gate.u_cell_copy35/CLK``; 0.368 ns or less at tt and 0.265 ns at ff; clock pins at most
       143.7 ps at tt
   * - clock skew and insertion
     - fail, clk insertion 4.486 ns at ss with derates (4.046 ns without), against 3.5 ns; skew 0.599 ns, within
       0.6 ns; reg_clk 1.055 ns and 0.007 ns; SRAM clock pins counted
   * - clock trunks
     - fail, the double rule on all 308 trunk nets; ``clknet_6_7__f_clk`` carries 47 um of met1 more than 5 um from a
       pin (8 flags); 28 um of met1 and 257 um of met2 on the other nets lie within 5 um of pins
   * - utilization
     - pass, 725,024 um2 of cells over 1,937,816 um2 of free core, 37.4% (start 46%, limit 68%)
   * - scan flush
     - pass, 8 of 8 chains of the final netlist return the pattern after 99 to 1,548 flops
   * - four-state reset
     - pass on the RTL and the synthesized netlist: no unknown control output in 200 cycles after reset

The three failing scripts stand in ``signoff/pending`` as ``clock_slew``, ``clock_insertion`` and ``clock_trunks``.
On r5 (before the trunk hook) the same scripts read 55 tree pins over 0.40 ns at ss in each mode (largest
0.643 ns), insertion 4.492 ns with skew 0.684 ns, and 467 trunk flags on 306 nets.
