Release 1.5: step rule, fit settings and SRAM pin slews
=======================================================

Release 1.5 repairs two faults of release 1.4's RTL and adds the own check that the SRAM address, mask and select
pins meet the project's 0.10 ns slew. The repairs change the ghost solver by more than an ECO can place on a routed
database, so release 1.5 is a new layout built whole from the RTL, which now holds the STEP_CLAMPS change of
release 1.4 as well (``eco/`` and ``flow/eco.mk`` run at afe0139). A clean checkout of 7c9df98 with an empty
``build/`` and ``HOME`` built it with ``make gds views THREADS=8`` in 14.9 minutes (run r36), equal to the byte in
its final DEF, netlist and synthesis to the working run r35, and sign-off run sf26 judged it
(``signoff run signoff/jsc.toml -j 7 --record``, 22.5 minutes). ``make signoff`` from a clean checkout of 4e0b14b,
which holds these records, rebuilt the layout to the byte and repeated the sign-off and own scripts with the same
figures in 49 minutes (runs r37 and sf27, the record check 18 of 18).

.. image:: r36_routed.png
   :width: 480

The picture is r36's routed layout.

The repairs
-----------

At a scan boundary the timing model moved each active coefficient toward its staged value by at most COEF_STEP and
then clamped the result to COEF_LIMIT, so a limit lowered below an active value moved it by any amount at one scan
start. The staged value is now clamped to the limit first and the active value steps toward that target, with no
clamp after the step (*JSC specification*, Scan boundaries).

The ghost solver compared its step count with GHOST_SHIFT, multiplied by LOOP_GAIN and clamped by COEF_STEP in each
harmonic as it ran, and added each correction to the active coefficient as that harmonic finished. It now copies
the three settings when it starts, keeps the corrections in its result chain, and adds them to the active set with
the COEF_LIMIT clamp in the cycle that writes the staged set (*JSC specification*, Order of events, Ghost fit). The
sixteen adders and clamps take the place of one, which with STEP_CLAMPS in the RTL takes synthesis from 49,979 to
52,465 cells.

The model follows both rules, and the case generator has three new tests: ``limitstep`` (a value of 2000 meeting a
limit lowered to 1000 steps 1744, 1488, 1232 and 1000; two fixed and three random settings), ``fitsettings`` (one
write of LOOP_GAIN, GHOST_SHIFT, COEF_STEP or COEF_LIMIT about 2,400 cycles into a fit of 4,233) and ``fitswitch``
(a fit across three coefficient switches). The bench takes at most twelve runs, so sign-off runs them together as
``repairs``. ``make bench-previous`` runs each on 4d237bb's RTL, which is release 1.4's, and on this tree's (run
bp1):

::

    bench-previous: limitstep_1 fails on 4d237bb: ERROR 106182.310 ns cycle 8849 op 2595: read 0030 gave 000003e8, expected 000006d0
    bench-previous: fitsettings_4 fails on 4d237bb: ERROR 377532.310 ns cycle 31461 op 605: read 0020 gave 000003c3, expected 0000012c
    bench-previous: fitswitch_1 fails on 4d237bb: ERROR 284682.310 ns cycle 23724 op 5024: read 0020 gave 000003d4, expected fffff840
    bench-previous: all 8 runs fail on 4d237bb and pass on the working tree

Three existing runs (scanstart, registers, stepclamps) expected release 1.4's behaviour and take new expected values
from the model. In registers, a staged value of -32768 under a limit of 0x7FFF is now clamped to -32767 before the
step, so its move no longer counts in STEP_CLAMPS.

SRAM pin slews
--------------

The flow's run-time Liberty copy holds ``addr0``, ``addr1``, ``wmask0``, ``csb0``, ``csb1`` and ``web0`` to 0.10 ns,
but nothing measured them: the timer refuses a transition limit on a pin (``STA-0100 unsupported object type Pin``,
and likewise for instances, library pins and library cells, run sp2), and sign-off holds listed macro pins to the SDC's
0.75 ns. ``make check-macro-pins`` reads the slew at the 198 pins of the eight macros at every corner and mode on
extracted parasitics. On release 1.3's layout it read at most 0.079 ns (run sp1). On r36:

::

    ss_100C_1v60 func: worst 0.093 ns fall at u_lane_0.u_macro_a.u_macro/addr1[7] (sky130_fd_sc_hd__clkinv_16)
    tt_025C_1v80 func: worst 0.059 ns fall at u_lane_0.u_macro_a.u_macro/addr0[7] (sky130_fd_sc_hd__clkinv_8)
    ff_n40C_1v95 func: worst 0.044 ns fall at u_lane_0.u_macro_a.u_macro/addr0[7] (sky130_fd_sc_hd__clkinv_8)
    macro pins: PASS, worst 0.093 ns against 0.10 ns (6 corner and mode runs, 198 pins of 8 srams each)

The select pins read at most 0.090 ns (``csb0``), and every ``wmask0`` pin is tied, so it reads 0.001 ns.
``make signoff-scripts-faults`` swaps the driver of the longest address net for the weakest cell of its family and
sees the check fail (0.294 ns on release 1.3's layout in run sp1, 0.288 ns on r36, where a ``buf_12`` became a ``buf_1``).

What failed on the way
----------------------

The first layout of the repaired RTL (run r34) routed clean and passed every layout and timing check but one
(sign-off run sf24): three inputs of the ``scan_en`` tree read 0.77 to 0.86 ns of slew at ss, over 0.75 ns. A
``buf_16`` drove two 515 um branches, one each way, through the congested channel at lane 1, where the placement
estimate had read 0.697 ns. Branches of the reset and scan enable trees now get repeaters from 400 um, in place of
600 um (b0ef210): the scan enable tree has 34 repeaters in place of 10 and reads 0.430 ns at placement, and the
electrical check passes (runs r35 and sf25). The reset tree's longest path grows from 4.47 to 5.22 ns at placement,
and sign-off's recovery and removal checks pass.

Sign-off
--------

Sign-off run sf26 on r36 ended in SIGNOFF OPEN with only the die-area goal open, under the pending row of the
outline. From its report:

::

    PASS  bench        16 of 16 items passed, 27 s
    PASS  coverage     3 of 3 items passed, 132 s
    PASS  equiv        6 of 6 items passed, 282 s
    PASS  electrical   19 of 19 items passed, 326 s
    PASS  slack        45 of 45 items passed, 331 s
    PASS  lvs          11 of 11 items passed, 875 s
    PASS  rtl          7 of 7 items passed, 1025 s
            note: not a full proof: 616 of 33533 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed, 1163 s
            note: density was not checked
    PASS  mutants      2 of 2 items passed, 1340 s
            note: survivor 11 (all): rtl/register_port.sv:185: u_registers.waiting is never reset
            note: survivor 27 (all): rtl/farrow_lane.sv:39: u_lane_2.slot[1] inverted in 'slot != 2'd0', in the logic of u_lane_2.gate_enable
    PASS  gatesim      24 of 24 items passed, 1344 s
    OPEN  goals        1 of 2 items passed, 0 s
            fail die_area_um2: 4.8462e+06 (at most 4.557e+06) [open: ...]
    SIGNOFF OPEN jsc (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

Survivor 11 is the ``waiting`` flag of the register port, which no bench can see (*RTL freeze and runs r3 to r12*).
Survivor 27 changes the term ``slot != 0`` of lane 2's gate enable, which ``|valid_line`` already covers: the slot
only advances on ``pos_take``, which sets ``valid_line[0]`` for the next cycle, so the gate is open whenever the slot
is not 0, with or without that term, and no input can tell the mutant apart. This is reasoned from the RTL, not
proved by a tool.

The own scripts on r36 pass: clock slew (0.397 ns at ss at ``clk_trunk_repeater_1/A``, clock pins at most 111.8 ps at
tt), insertion and skew (3.482 ns and 0.488 ns at ss with the derates), the trunk report (2,379 trunk nets, none off
met3 and met4), the SRAM pin slews, the scan flush through all eight chains (99 to 1,557 flops), the four-state reset
simulation on the RTL and its synthesis, the counter bench, utilization (57.0%), the routed netlist's proof against
the placed one, and end-of-life setup on sf26's parasitics (``make signoff-scripts``, 20 minutes). Each check failed on
its damaged copy (``make signoff-scripts-faults`` and ``make views-faults`` on r36). The excerpts are in ``eol_setup_excerpt.txt`` and
``clock_trunks_excerpt.txt``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (r33, sf22)
     - Release 1.5 (r36, sf26)
   * - cells at synthesis
     - 50,349 (patched RTL)
     - 52,465
   * - outline
     - 2,781.2 x 1,740.8 um, 4.841 mm2
     - 2,783.9 x 1,740.8 um, 4.846 mm2
   * - setup at ss with the end-of-life derate
     - +0.195 ns (read data path)
     - +0.334 ns
   * - hold at ff
     - +0.104 ns
     - +0.103 ns
   * - ``clk`` insertion and skew at ss (own script)
     - 3.128 ns, 0.385 ns
     - 3.482 ns, 0.488 ns
   * - largest clock-tree slew at ss (own script)
     - 0.363 ns
     - 0.397 ns
   * - clock-pin slew at tt (own script)
     - 136.1 ps
     - 111.8 ps
   * - SRAM address, mask and select slew (own script)
     - not measured
     - at most 0.093 ns
   * - static IR drop, VDD and VSS
     - 0.053%, 0.048%
     - 0.055%, 0.048%
   * - power
     - 150.6 mW
     - 154.5 mW
   * - utilization of the free core (own script)
     - 54.7%
     - 57.0%

What was not run or stays open
------------------------------

- The die area is 6.3% over the goal, with the outline that the floorplan script derives from the larger synthesis.
- The margins are small at ss: the clock-tree slew at ``clk_trunk_repeater_1/A`` is 3 ps under its 0.40 ns limit,
  the insertion 18 ps under 3.5 ns, and the worst SRAM address pin 7 ps under 0.10 ns. The tree's trunk follows the
  placement, which the repairs changed, and no run tried to win these margins back.
- The SRAM slews at ss and ff come from the driving cells' corner Liberty with the macros' typical pin capacitance,
  since the kit has only a typical SRAM view. The limit of 0.10 ns is written both in the flow's Liberty copy and in
  the own script, which does not read it from the Liberty.
- A register write or a switch within about 20 cycles of a fit's start or end is not tested, since the register
  crossing's timing is not cycle exact in the bench: the writes land about 2,400 cycles into a fit of 4,233, and a
  fit ends about 50 frames from the switches either side.
- On release 1.4's RTL a bench run stops at its error limit within its first failing part, so the sign-off run
  ``repairs`` shows only the step rule failing there; ``make bench-previous`` shows each part.
- ID still reads 0x4A53_0104, since the register map is unchanged; software cannot tell release 1.5 from 1.4 by it.
- Mutants 11 and 27 survive (see above).
