Release history
===============

Each release rebuilds from its commit with ``make signoff`` from a clean checkout, with an empty ``build/`` and
``HOME``. This file keeps the builds and sign-off runs of each release; the run table has a row for each run named.

Releases 1.0 to 1.3
-------------------

For 65ae614 ``make signoff`` took 76 minutes with ``THREADS=8`` and agreed with the records. For 87a39f9 ``make
signoff`` stops at the Liberty view check before the sign-off command, so the 1.1 candidate was built by ``make gds``
and ``make -k views``, and the sign-off command and ``make signoff-scripts`` were run on it separately. For 746501f
``make signoff`` built the layout and views, which passed every check, and its sign-off command was stopped at its
start, since its record check would have compared the figures with those of r24; sf15 recorded them on r25's layout.
For 8e74693 ``make signoff`` took 79 minutes with ``THREADS=8`` (run r26): SIGNOFF OPEN with 28 checks passed and only
``die_area_um2`` open, the record check within 2% of ``runs/signoff.csv``, and all 7 own scripts passing. For e46f53c
``make gds views`` took 22 minutes with ``THREADS=8`` (run r27) and reproduced e3's layout to the byte; sf17 recorded
the sign-off figures on it, and the own scripts, ``make views-faults`` and ``make signoff-scripts-faults`` passed on
e3 and r27. For c9becdd, which holds those figures, ``make signoff`` from a clean checkout with an empty ``build/``
and ``HOME`` (run r28) reproduced r27's layout to the byte, and its sign-off command (run sf18) ended in SIGNOFF OPEN
with 28 checks passed and only ``die_area_um2`` open, with the record check within 2% of ``runs/signoff.csv`` (18 of
18); the whole run took 82 minutes, and all 8 own scripts passed in it. For baf6aac ``make gds views`` took 25 minutes
with ``THREADS=8`` (run r29) and reproduced trial k9's layout to the byte; sf19 recorded the sign-off figures on it,
and the own scripts, ``make views-faults`` and ``make signoff-scripts-faults`` passed on r29. For 632e374, which holds
those figures, ``make signoff`` from a clean checkout with an empty ``build/`` and ``HOME`` (run r30) reproduced r29's
DEF and netlists to the byte, and its sign-off command (run sf20) ended in SIGNOFF OPEN with 28 checks passed and only
``die_area_um2`` open, with the record check within 2% of ``runs/signoff.csv`` (18 of 18); the whole run took 81
minutes, and all 8 own scripts passed in it.

Release 1.3 is the layout of flow run r29, built by ``make gds views`` from a clean checkout of commit baf6aac with an
empty ``build/`` and ``HOME``, equal to the byte to that of trial k9, and rebuilt to the byte by ``make signoff`` from
a clean checkout of commit 632e374 (run r30). It keeps release 1.2's placement and changes only the ``clk`` tree,
whose insertion at ss is now 3.126 ns, 0.374 ns inside the 3.5 ns limit and within the aim of 3.15 ns (*Clock
insertion margin and release 1.3*). Its macros stand as in release 1.1: a west column (the templates and lane 0), the
bins against the notch and lanes 1 and 2 as turned pairs along the north band, in a bounding box of 4.841 mm2 against
the locked goal of 4.557 mm2. Three attempts at the locked outline did not route: at 4.549 mm2 the band's south edge
has 860 tracks for 1,132 to 1,158 nets (runs q1 to q3, *Locked outline and release 1.2*). Release 1.2 builds
``scan_en`` as a tree timed to the shift period, drives each clock gate's registers through copies of the gate with a
buffer at the ``clk`` pin, proves the routed netlist equal to the placed one, and writes its timing models as sign-off
times them. Sign-off run sf19 (``signoff run signoff/jsc.toml -j 7 -D layout=build/release_r29 --record``, on a copy
of r29's layout outputs) ended in SIGNOFF OPEN with only the die-area goal open, and every own script and view check
passes. The block is not signed off, since the die area stays pending (``signoff/pending``).

Release 1.4
-----------

Release 1.4 is release 1.3 with ECO 1 (*ECO 1 and release 1.4*). In a clean checkout of cae3013 with an empty
``build/`` and ``HOME``, ``make gds THREADS=6`` (run r31) rebuilt release 1.3's final and placed DEF, its netlists and
its synthesis equal to r29's to the byte in 12.6 minutes; the GDS differs in its header date. In that checkout, after
a pull, ``make eco THREADS=8`` built the ECO layout of 9fbd6d1 in 5.3 minutes (run r32), equal to the byte to the
working run g15, and that of d0afb6a in 6.8 minutes (run r33), equal to run g17; the own trunk script had failed on
r32. Sign-off run sf22 (``signoff run signoff/jsc_eco1.toml -j 7 --record``, in that checkout at 91998c3) judged r33.
``make signoff`` was not run as one command over both layouts in this release.

Release 1.5
-----------

Release 1.5 is a new layout built whole from the RTL, which holds release 1.4's STEP_CLAMPS change and two repairs
(*Release 1.5: step rule, fit settings and SRAM pin slews*). A clean checkout of 7c9df98 with an empty ``build/`` and
``HOME`` built it with ``make gds views THREADS=8`` in 14.9 minutes (run r36), equal to the byte in its final DEF,
netlist and synthesis to the working run r35. Sign-off run sf26 (``signoff run signoff/jsc.toml -j 7 --record``, in
that checkout) ended in SIGNOFF OPEN with 28 checks passed and only ``die_area_um2`` open, and ``make
signoff-scripts`` passed all 10 own scripts on r36. For 4e0b14b, which holds those figures, ``make signoff`` from a
clean checkout with an empty ``build/`` and ``HOME`` (run r37) reproduced r36's DEF, netlist and synthesis to the
byte, and its sign-off command (run sf27) ended in SIGNOFF OPEN with 29 checks passed and only ``die_area_um2`` open,
with the record check within 2% of ``runs/signoff.csv`` (18 of 18); the whole run took 49 minutes, and all 10 own
scripts passed in it. ECO 1's flow (``flow/eco.mk``, ``signoff/jsc_eco1.toml``) is no
longer part of ``make signoff`` and runs at afe0139.

Release 1.6
-----------

Release 1.6 stages the ghost fit's result one coefficient a cycle through one adder and one clamp, which returns the
outline to release 1.4's 4,841,443 um2 (*Release 1.6: fit staging one coefficient a cycle*). ``make gds views
THREADS=8`` in the working tree at 15556b7's RTL and flow built it (run r38), and sign-off run sf30 (``signoff run
signoff/jsc.toml -j 7 --record``, at b5c2f90) ended in SIGNOFF OPEN with 28 checks passed and only ``die_area_um2``
open, while ``make signoff-scripts`` passed all 10 own scripts on r38. For c5fc8f8, which holds those figures,
``make signoff`` from a clean checkout with an empty ``build/`` and ``HOME`` (run r39) reproduced r38's DEF, netlist
and synthesis to the byte, and its sign-off command (run sf31) ended in SIGNOFF OPEN with 29 checks passed and only
``die_area_um2`` open, with the record check within 2% of ``runs/signoff.csv`` (18 of 18); the whole run took 53
minutes, and all 10 own scripts passed in it.
