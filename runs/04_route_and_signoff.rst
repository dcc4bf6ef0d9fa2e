Runs r1, r2, sf1 and sf2: clock tree, routing and the whole sign-off
====================================================================

Runs r1 and r2 take the placed design through the clock tree, timing repair after the tree with the SDC read again,
global route with antenna repair, detailed route and fill, and stream the GDS. RTL and constraints are those of commit
c3bd723. Both share the stages up to global route. Run r1 used larger setup and slew margins in the repairs after
detailed routing, which made setup and slew worse, and those margins were taken back. Run r2 is the flow as committed
in d9600a5, and a second build with those settings gave the same DEF. The outputs of each run were copied aside and a
whole sign-off ran on each copy (sf1 on r1, sf2 on r2).

.. list-table:: Runs r1 and r2 by stage (flow's own timer, ss setup and ff hold)
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Cell area (um2)
     - Note
   * - clock tree and repair
     - +0.400
     - 0
     - +0.119
     - 677,423
     - clk insertion 3.61 ns, skew 0.37 ns at ss
   * - global route
     - -0.769
     - -45.05
     - +0.147
     - 685,390
     - no overflow, one antenna left after repair
   * - detailed route, r1
     - -0.321
     - -7.26
     - +0.108
     - 685,590
     - 0 router violations
   * - detailed route, r2
     - -0.065
     - -0.94
     - +0.106
     - 686,478
     - 0 router violations, 0 antennas, clk insertion 4.11 ns at ss

The routed picture of the final run is ``runs/r2_routed.png`` (run r2).

Sign-off run sf1 (on r1) took 50 minutes and ended in SIGNOFF FAIL, with 24 checks passed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 24 s
   PASS  bench        14 of 14 items passed, 26 s
   PASS  coverage     3 of 3 items passed, 36 s
   PASS  structure    6 of 6 items passed, 103 s
   PASS  grid         7 of 7 items passed, 179 s
   PASS  placement    4 of 4 items passed, 334 s
   PASS  antenna      1 of 1 items passed, 352 s
   PASS  equiv        6 of 6 items passed, 381 s
   PASS  macros       11 of 11 items passed, 410 s
   FAIL  crossings    5 of 6 items passed, 417 s
   PASS  parasitics   3 of 3 items passed, 659 s
   FAIL  electrical   12 of 19 items passed, 660 s
   FAIL  slack        47 of 48 items passed, 669 s
   PASS  mutants      2 of 2 items passed, 680 s
   PASS  corners      12 of 12 items passed, 733 s
   PASS  routing      6 of 6 items passed, 991 s
   PASS  gatesim      20 of 20 items passed, 1061 s
   PASS  exceptions   3 of 3 items passed, 1081 s
   PASS  constrained  19 of 19 items passed, 1081 s
   FAIL  clocks       14 of 16 items passed, 1081 s
   PASS  sdc          23 of 23 items passed, 1082 s
   PASS  power        4 of 4 items passed, 1090 s
   PASS  ir           2 of 2 items passed, 1177 s
   PASS  rtl          7 of 7 items passed, 1372 s
   PASS  lvs          11 of 11 items passed, 1758 s
   FAIL  drc          3 of 4 items passed, 2975 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s

Sign-off run sf2 on r2, with the pending list in place, ended in SIGNOFF OPEN: the same checks fail, with smaller figures, and every failing item is on the list. Its lines:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 22 s
   PASS  bench        14 of 14 items passed, 26 s
   PASS  coverage     3 of 3 items passed, 33 s
   PASS  structure    6 of 6 items passed, 85 s
   PASS  grid         7 of 7 items passed, 168 s
   PASS  placement    4 of 4 items passed, 307 s
   PASS  macros       11 of 11 items passed, 310 s
   PASS  antenna      1 of 1 items passed, 324 s
   PASS  equiv        6 of 6 items passed, 349 s
   PASS  parasitics   3 of 3 items passed, 553 s
   PASS  corners      12 of 12 items passed, 616 s
   PASS  mutants      2 of 2 items passed, 777 s
   PASS  routing      6 of 6 items passed, 846 s
   PASS  gatesim      20 of 20 items passed, 912 s
   PASS  power        4 of 4 items passed, 928 s
   PASS  ir           2 of 2 items passed, 1022 s
   PASS  exceptions   3 of 3 items passed, 1043 s
   PASS  constrained  19 of 19 items passed, 1044 s
   PASS  sdc          23 of 23 items passed, 1045 s
   PASS  rtl          7 of 7 items passed, 1372 s
   PASS  lvs          11 of 11 items passed, 1670 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN jsc (not signed off): 24 passed; open: crossings, drc, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

The failures and their causes, as listed in signoff/pending:

.. list-table::
   :header-rows: 1

   * - Item
     - sf1 (r1)
     - sf2 (r2)
     - Cause and next step
   * - crossings reset/rst_n
     - fail
     - fail
     - synthesis merged the reset synchronizer's test bypass with the flops' own reset into an AND, so the raw pin
       reaches the reset nets in func mode as well; the bypass needs a kit mux cell that synthesis keeps
   * - slack setup/func/ss_100C_1v60
     - -0.239 ns, TNS -9.38 ns
     - -0.113 ns, TNS -2.94 ns, 69 endpoints
     - sample_in_valid to the input register's enables; the valid net fans out across the west wing after the 6.0 ns
       budget
   * - electrical slew
     - 103 pins, worst 2.40 ns
     - 14 pins, worst 0.957 ns
     - repair nets left after detailed route, for an ECO round of design repair
   * - electrical port_buffers
     - 9 inputs
     - 9 inputs
     - port buffering skipped these register-port inputs
   * - clocks slew at tt
     - 156.8 ps
     - 158.2 ps, 76 pins
     - the leaves under the ghost fit's clock gate are loaded too heavily
   * - drc rule/npc.2
     - 17 markers
     - 17 markers
     - tie cells abut their neighbours; the conb_1 padding is not applied before every legalization

Figures that passed in sf2: hold +0.111 ns at ff, port skew and the clocks' port check, power and static IR drop
(fed over the 70 met5 pin shapes of each net, the SRAM power an estimate), 0 router violations and 0 antennas, LVS
clean with the SRAMs as black boxes, equivalence and the RTL comparison (in sf1, 920 of 33,332 compare points in the
ghost solver's multiplier rested on 20,000 random cycles), gate-level simulation on both netlists from random and
all-ones starts, coverage and mutants.

The project's own scripts on r2 (``make check-*`` on the final DEF and netlist):

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - clock slew
     - fail, 26 pins over 0.40 ns at ss, largest 0.440 ns; 0.273 ns or less at tt
   * - clock skew and insertion
     - fail, clk insertion 4.00 ns at ss with derates (limit 3.5 ns), skew 0.50 ns (limit 0.6 ns)
   * - clock trunks
     - fail, the rule is on all 358 trunk nets, 111 of them with met1/met2 wiring more than 5 um from a pin
   * - scan flush
     - pass, 8 of 8 chains return the pattern after 99 to 1,548 flops
   * - four-state reset
     - pass on the RTL and the synthesized netlist
   * - utilization
     - pass, 35.4% of the free core area
