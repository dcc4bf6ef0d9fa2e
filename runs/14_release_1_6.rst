Release 1.6: fit staging one coefficient a cycle
================================================

Release 1.5's fit repair staged the ghost fit's result for all sixteen coefficients in one cycle, with an adder and
a COEF_LIMIT clamp for each of them. The synthesis grew from release 1.4's size to 52,465 cells, the floorplan script
derives the outline from the synthesized area, and the bounding box grew from 4,841,443 to 4,846,248 um2, past the
figure given for the listed die-area miss. Release 1.6 stages the result one coefficient a cycle through one adder
and one clamp, which keeps the rules of release 1.5 and returns the outline to 4,841,443 um2. The layout is built
whole (run r38) and sign-off run sf30 judged it. ``make signoff`` from a clean checkout of c5fc8f8, which holds
these records, rebuilt the layout to the byte in its final DEF, netlist and synthesis and repeated the sign-off and
own scripts with the same figures in 53 minutes (runs r39 and sf31, the record check 18 of 18).

.. image:: r38_routed.png
   :width: 480

The picture is r38's routed layout.

The change
----------

The solver keeps the corrections in its result chain, as before, and shifts them out over 16 staging edges in
register order (a_1 first). Each edge writes one staged coefficient from its active value and COEF_LIMIT as they
stand before that edge, and a skipped harmonic is not written. The staged bank takes an index and one 16-bit value
in place of a 256-bit bus. The fit runs 15 cycles longer, since FIT_COUNT, FIT_BUSY and ``ghost_in_ready`` follow
the last staging edge, so a fit takes at most 5,031 cycles (*JSC specification*, Ghost fit and Order of events,
Ghost fit; *JSC interface*, Shared resources).

A switch sweep also takes one coefficient a cycle in register order, so a switch that meets the staging treats every
coefficient alike. With the switch's beat 0 accepted at edge t_a and the first staging edge at t_f, the switch takes
the fit's values when t_f <= t_a, and the fit adds to the switched active values when t_a <= t_f - 5. Between the
two both read the old values.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Release 1.5 (843701e)
     - Release 1.6 (15556b7)
   * - ``ghost_solver`` alone, generic cells
     - 10,484 (6,162 at afe0139)
     - 5,992
   * - whole block, cells and area
     - 52,465, 542,565 um2
     - 49,119, 518,331 um2
   * - ``u_timing`` (the staged bank and its inputs)
     - 17,112 cells
     - 14,708 cells
   * - outline from the floorplan script
     - 2,783.92 x 1,740.80 um, 4,846,248 um2
     - 2,781.16 x 1,740.80 um, 4,841,443 um2

The generic counts come from a synthesis of the file alone without a cell library. At 49,119 cells the outline built
for 40% of the free core is 2,762.1 um wide, so the column arrangement's smallest legal outline sets it, as in
release 1.3.

Tests
-----

The model's ``fit_end`` takes the 16 staging edges of a fit, with the active set from before a switch that falls 1
to 4 edges ahead of the first staging edge. The case generator has a new part, ``fitstaging``: seven fits at full
rate whose staging meets a switch at t_f - 12, -5, -4, -1, 0, +3 and +2 and a background write to a_1, b_1, a_8 or
b_8 inside the staging edges, one of them with harmonic 8 skipped. Every staged and active coefficient is read back
exactly after each fit. The bench's register crossing is not cycle exact, so the generator places each write by its
measured landing window (11 to 15 cycles after its operation, run pr1) with at least 2 edges of margin. The part stands alone
and joins the sign-off run ``repairs`` after a core reset. On 843701e's RTL, which staged all sixteen coefficients at
one edge, it fails at its first fit (run bp3)::

    ERROR 274332.310 ns cycle 22861 op 495: read 0029 gave 000000cd, expected 0000017a

``make bench-previous`` runs it with the other repair tests on 4d237bb's RTL, where all 9 runs fail, and on this
tree's, where all pass (run bp2).

The first mutant run on the new RTL (run sf28) left mutant 20 alive: bit 21 of the held template or bins write data
inverted in its hold mux, so that a held word changes each cycle while it waits. The ghost test's held template
writes all waited an odd number of cycles, which hides that mutant, and the longer fit had changed their parity.
The test now sends six held writes in place of four, 5 idle cycles apart, and two of them wait an even number of
cycles (4,128 and 4,112). Mutant 20 is caught (run sf29), and 11 and 27 survive as before.

Layout
------

r38 is ``make gds views THREADS=8`` in the working tree at 15556b7's RTL and flow, 10.6 minutes for the layout. The
floorplan is release 1.3's. Against release 1.5 the bins macro sits 1.38 um further west and the narrowest channel
is 25.5 um in place of 26.7 um. Global routing took the double-width rule off 143 trunk nets in crowded gcells (140 of
them in the incremental route after the repairs), which it did on neither r36 nor release 1.3's layout. The final
DEF holds the rule on every trunk net, and the own trunk report passes with all 1,720 trunk nets on it and none off
met3 and met4 but pin access. The widths drawn on those 143 nets were not measured apart from the rule they carry. Detailed routing ended with 0 violations, setup +0.260 ns and hold +0.036 ns on the flow's
extraction.

Sign-off
--------

Sign-off run sf30 (``signoff run signoff/jsc.toml -j 7 --record``, 24 minutes) ended in SIGNOFF OPEN with only the
die-area goal open, under the pending row. From its report:

::

    PASS  bench        16 of 16 items passed, 43 s
    PASS  electrical   19 of 19 items passed, 399 s
    PASS  slack        45 of 45 items passed, 432 s
    PASS  rtl          7 of 7 items passed, 1004 s
            note: not a full proof: 613 of 33542 compare points rest on 20000 random cycles
    PASS  ir           2 of 2 items passed, 1090 s
    PASS  lvs          11 of 11 items passed, 1143 s
    PASS  drc          3 of 3 items passed, 1292 s
            note: density was not checked
    PASS  gatesim      24 of 24 items passed, 1408 s
    PASS  mutants      2 of 2 items passed, 1458 s
            note: survivor 11 (all): rtl/register_port.sv:185: u_registers.waiting is never reset
            note: survivor 27 (all): rtl/farrow_lane.sv:39: u_lane_2.slot[1] inverted in 'slot != 2'd0', in the logic of u_lane_2.gate_enable
    OPEN  goals        1 of 2 items passed, 0 s
            fail die_area_um2: 4.8414e+06 (at most 4.557e+06) [open: ...]
    SIGNOFF OPEN jsc (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

The worst setup path at ss with the end-of-life derate is ``sample_in_frame_start`` to a lane 2 timing counter
(+0.260 ns), and the worst hold at ff is a lane 1 shift register (+0.052 ns). The own scripts pass (``make
signoff-scripts``, 24 minutes, beside sign-off): clock slew 0.362 ns at ss, clock pins 124.9 ps at tt, insertion
3.158 ns and skew 0.473 ns at ss with the derates, 1,720 trunk nets, SRAM pins at most 0.085 ns, the scan flush
through all eight chains (99 to 1,558 flops), the reset simulation, the counter bench, utilization 53.8%, the
routed netlist against the placed one, and end-of-life setup (+0.260 ns). Each check failed on its damaged copy
(``make signoff-scripts-faults`` and ``make views-faults`` on r38, the weak SRAM address driver at 0.281 ns). The
excerpts are in ``eol_setup_excerpt.txt``, ``clock_trunks_excerpt.txt`` and ``macro_pins_excerpt.txt``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (r36, sf26)
     - Release 1.6 (r38, sf30)
   * - die area
     - 4,846,248 um2
     - 4,841,443 um2
   * - setup at ss with the end-of-life derate
     - +0.334 ns
     - +0.260 ns
   * - hold at ff
     - +0.103 ns
     - +0.052 ns
   * - ``clk`` insertion and skew at ss (own script)
     - 3.482 ns, 0.488 ns
     - 3.158 ns, 0.473 ns
   * - largest clock-tree slew at ss (own script)
     - 0.397 ns
     - 0.362 ns
   * - clock-pin slew at tt (own script)
     - 111.8 ps
     - 124.9 ps
   * - SRAM address, mask and select slew (own script)
     - 0.093 ns
     - 0.085 ns
   * - static IR drop, VDD and VSS
     - 0.055%, 0.048%
     - 0.047%, 0.048%
   * - power
     - 154.5 mW
     - 149.7 mW
   * - utilization of the free core (own script)
     - 57.0%
     - 53.8%

What was not run or stays open
------------------------------

- The die area is 6.2% over the 4.557 mm2 goal, as in releases 1.3 and 1.4.
- A COEF_LIMIT write that lands within the 16 staging edges is not tested, and the model stages the set at one call,
  so it cannot express one. A register write or a switch within about 20 cycles of a fit's start is not tested.
- The fit's longer busy time (15 cycles) is seen by the bench only through ``ghost_in_ready`` and the held accesses,
  not at its exact edge.
- ``repairs`` now runs 178,494 cycles of the bench's limit of 200,000.
- ID still reads 0x4A53_0104, since the register map is unchanged, so software cannot tell releases 1.4 to 1.6 apart
  by it.
- Mutants 11 and 27 survive, as in release 1.5.
