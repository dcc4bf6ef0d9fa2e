Locked outline and release 1.2
==============================

Release 1.1 (run r26) met every target but the die area: its bounding box is 4.841 mm2 against 4.557 mm2. Without
the snap room across a turned macro the column arrangement fits the locked outline at 2,697.4 x 1,686.4 um
(4.549 mm2), where run o11 had closed global routing but missed setup by 2.735 ns. This record covers three
attempts at that outline, each judged at global route, and the findings that went into release 1.2.

Attempts at the locked outline
------------------------------

Each attempt is the flow of its commit with the settings below on the make command line, from the same synthesized
netlist as release 1.1, at 8 threads. The pictures show the placed cells by unit (``runs/qN_units.png``, colours as
in *Floorplan, clock tree and closure*). Edges over capacity and tracks over them are from the global route's
congestion report, sorted into channels by ``scripts/channel_congestion.py``; nets over capacity by unit are from
``scripts/congestion_units.py``. The crossing counts are logical nets, traced through buffers and inverters, with
pins on both sides of the band's south edge (y = 966 um), clock nets left out.

.. list-table::
   :header-rows: 1

   * - Run
     - Settings
     - Change and its reason
   * - q1
     - ``MACRO_HALO_READ=28 INPUT_STRIP=0 OUTLINE_UTILIZATION=46 MACRO_SNAP_ACROSS=0.5``
     - o11's outline with the ``scan_en`` tree of this release, which takes 1,095 placer buffers out of the
       channels
   * - q2
     - q1 and ``BAND_WEST_GAP=20 REGISTER_PORT_GAP=40 METROLOGY_PINS=under``
     - q1's overflow was in the 50 um gap between the west column and lane 1, the only way from lane 0's channel
       to the south: the metrology pins move across the channel under lane 0, where the unit stands, and 20 um of
       the register port gap moves to that gap
   * - q3
     - q2 and ``READ_CHANNEL_BLOCKAGE=1 GPL_ROUTABILITY_DRIVEN=1``
     - in q2 each band lane's logic sat on both sides of the band's south edge (180 crossing nets in lane 2):
       only the capture registers stay between a pair's read sides, and the placer spreads crowded regions, as the
       router's message on q2 advised

.. list-table::
   :header-rows: 1

   * - Run
     - Placed setup at ss
     - Global route
     - Nets across the band's south edge
     - Over capacity, by unit
   * - o11
     - +0.459 ns
     - closes, 4,179 edges over, 13,718 tracks over; -2.735 ns after repair
     - not counted
     - repair buffers 38,233, u_lane_1 12,514, u_lane_2 9,194
   * - q1
     - +0.322 ns
     - fails: 1,158 nets across the band's south edge against 860 tracks, 202% near (690, 980) um;
       4,190 edges over, 14,164 tracks over
     - 831
     - repair buffers 34,807, u_lane_1 13,119, u_lane_2 9,125
   * - q2
     - +0.317 ns
     - first pass closes with 13 edges short of free tracks (1,132 nets against 860 tracks), -1.715 ns before
       repair; after repair (359 buffers, 261 cells resized, 84 hold buffers) fails with 53 edges short, 167% near
       (1,766, 966) um
     - 759
     - repair buffers 39,097, u_lane_1 11,569, u_lane_2 9,956, u_output 9,349
   * - q3
     - +0.042 ns
     - fails: 988 nets across the south edge west of x = 1,670 um against 666 tracks, 177% near (787, 966) um;
       5,761 edges over, 18,713 tracks over
     - not counted
     - repair buffers 41,241, u_output 14,904, u_registers 9,723

Tracks over the adjusted capacity by channel, first global route pass (H on met1 and met3, V on met2 and met4):

.. list-table::
   :header-rows: 1

   * - Channel
     - q1 H / V
     - q2 H / V
     - q3 H / V
   * - lane 1 read channel
     - 0 / 2,321
     - 0 / 2,177
     - 2 / 965
   * - lane 2 read channel
     - 6 / 1,672
     - 1 / 1,548
     - 0 / 154
   * - register port gap
     - 0 / 1,307
     - 0 / 1,497
     - 0 / 1,838
   * - gap west of lane 1
     - 7 / 798
     - 18 / 830
     - 40 / 995
   * - band south channel over the notch
     - 3,798 / 365
     - 5,264 / 271
     - 7,593 / 697
   * - band south channel over the block
     - 101 / 245
     - 222 / 155
     - 1,501 / 610
   * - west column channel 2 (lane 0)
     - 443 / 16
     - 221 / 5
     - 652 / 27
   * - all channels and the rest
     - 14,164
     - 14,208
     - 18,713

The logical nets that cross the band's south edge in q1, by source and sink unit:

::

    cut y=966.0: 831 logical nets
       111 u_lane_2 -> u_lane_2 down        55 u_lane_2 -> u_lane_2 up
        80 u_lane_1 -> u_lane_1 up          68 u_lane_1 -> u_lane_1 down
        58 u_lane_0 -> u_lane_0 down        56 u_output -> u_output down
        39 u_registers -> u_registers down  33 u_registers -> u_registers up
        36 u_timing.lanes[0] up             34 u_sample_input -> u_registers down
        34 port -> u_metrology down         33 u_timing.lanes[2] up

Of these, 216 pass west of x = 780 um, through the gap between the west column and lane 1 and the west room
beside lane 0's lower macro: lane 0's write bus to its lower macro (57), the timing model's lane 0 pipeline (40),
the sample input's status to the register file (34) and the metrology inputs (33).

In q2 the metrology nets left that gap and the first pass closed, but the hot spot moved to the mouth of the
narrower register port gap, where the output queue had climbed the gap beside the register port (picture q2). Setup
before repair was -1.715 ns, and the repair's buffers and detours took the route over again. In q3 lane 1's logic,
kept out of its read channel, moved into lane 0's channel and the block, and the gap between the column and lane 1
overflowed again (picture q3).

The three attempts moved the overflow between the openings of the band's south edge without lowering the demand
on it. At 4.549 mm2 that edge has five openings (the gap west of lane 1, the two read channels, the register port
gap and the east room), about 860 tracks across, while 1,000 to 1,160 routed nets of the band's lanes, the output
queue, the register port and lane 0's channel cross it. No attempt reached global routing without overflow, so
none was routed, and the release keeps the outline of o9 (4.841 mm2), whose south channel and openings are about
30 um wider.

Scan enable
-----------

The flow timed ``scan_en`` at 4.8 ns, 40% of the core clock, into the 10,937 scan flops and the clock gates' test
enables, though both sign-off modes hold it and in test it changes one 40 ns shift period ahead of an edge. A kept
tree of 4.9 ns then missed the clock gates by 1.7 ns (run o7), so ``scan_en`` had been left to the placer. The flow
now bounds it by the shift period, with the scan ports' 16 ns outside (commit a350260), and the tree stage builds
it like the core reset. On the release floorplan (run e1, against r25):

.. list-table::
   :header-rows: 1

   * - Figure
     - r25
     - e1
   * - cells on the ``scan_en`` net (buffers and inverters)
     - 1,180
     - 711, in seven levels, 5.244 ns from the port, worst slew 0.602 ns
   * - routed wire of the ``scan_en`` net
     - 137.1 mm
     - 172.6 mm
   * - cells in the flow's routed report
     - 67,912
     - 66,589
   * - total routed wire
     - 3,566.7 mm
     - 3,587.8 mm
   * - gcell edges over the adjusted capacity, global route after repair
     - 4,067
     - 4,237
   * - setup at ss, flow's routed report
     - +0.248 ns
     - +0.358 ns

The tree saves cells, not tracks: its clusters are drawn round the loads' places, and its wire is a quarter longer
than the placer's buffering, which followed its own paths. Scan flush on e1's netlist passed on all eight chains.
e1 also showed the weakness of the ``clk`` tree: with the placement moved, the port's net took 0.023 pF against
0.011 pF in r25, its heads' inputs read 0.459 ns of slew at ss, and insertion read 3.683 ns, over 3.5 ns.

Equivalence of the routed netlist
---------------------------------

The routed netlist is now compared with the stitched placement, which ``make equivalence`` proves equal to the RTL,
so the two runs together take the RTL to the routed netlist (commits 78ff056 and 295a394). The tree stage copies
clock gates, and a copy has no partner in the placed netlist, so ``scripts/gate_copies.py`` adds to a copy of the
placed netlist one cell for each copy, with the copy's name and its original's master and inputs, and moves onto it
the clock pins that the copy drives in the routed netlist. Every register then pairs by name and is compared with
scan free.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - eq25: r25, routed against placed
     - equal, 48,657 compare points, 11,291 registers and gate latches paired, 354 copies of 7 gates, 4 s
   * - r25, a copy's enable moved to another gate's
     - caught: a difference at the copy's data and input points
   * - r25, a cell's two inputs traded
     - caught: 15 register data points differ
   * - r25, a budget of 1 or 2 s
     - no answer, exit 2, counted as a failure
   * - e1, routed against placed
     - equal

Liberty view at ss
------------------

The ss model read the hold of ``sample_in_frame_start`` 24.6 ps pessimistic against a 25 ps tolerance. Both sides
time the same path and clock. On the model's side the early ``A1`` to ``X`` arc of ``u_sample_input._0936_``
(``a22o_1``), a mux whose ``B1`` is ``A1`` inverted, was 26.6 ps shorter, since the model's writer times a gate's
inputs that carry one signal as switching together; flat timing, as sign-off's, takes them one at a time. The hold
table's fall constraint at zero slews read 1.416 ns against 1.390 ns. The models are now written with the inputs
timed one at a time (commits 758fee3 and 9104e02). On r25's views (run v3):

.. list-table::
   :header-rows: 1

   * - Corner
     - Largest difference before
     - After
   * - ss
     - 24.6 ps, hold of ``sample_in_frame_start``
     - 9.1 ps, setup of ``scan_out[1]``; holds at most 5.2 ps
   * - tt
     - 13.1 ps
     - 2.4 ps
   * - ff
     - 2.6 ps
     - 1.5 ps

Clock insertion margin
----------------------

Release 1.1 met the 3.5 ns ``clk`` insertion limit by 0.058 ns (3.442 ns at ss with the derates, r25), while the
latest branch had moved by 0.04 to 0.35 ns with small changes. On r25's routed layout the latest branch, to a
gated register of the ghost fit, spent its time as follows (ss, derated):

.. list-table::
   :header-rows: 1

   * - Part of the branch
     - Delay
   * - port and head, ``clkbuf_16`` with 0.352 ns at its input
     - 0.856 ns
   * - five ``clkinv_16`` trunk stages, 0.30 to 0.38 ns each
     - 1.696 ns
   * - gate inverter, ``sdlclkp_4`` and leaf
     - 0.890 ns

Wire delay was only 0.109 ns: the time goes into drivers that charge 0.11 to 0.28 pF a net. Of the 146 branches
within 0.3 ns of the latest, 145 were behind clock gates, since a gate and its leaf took 0.75 ns where a tap and its
leaf take about 0.56 ns. Each far load of a trunk net also had its own chain of repeaters, so eight pairs of
repeaters stood side by side.

Trials m0 to m30 ran the tree stage on copies of r25's placement (4 threads). Changes that loaded the upper trunk
nets (merging or moving halving inverters, dropping the gate inverter, lower twin aims) made twins climb to the
heads and were slower. What helped:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Latest register at ss, tree stage
     - Own routed check
   * - m0
     - r25 as built
     - 3.153 ns
     - 3.442 ns (r25)
   * - m3
     - each gate drives its registers through copies in its leaves' places
     - 3.030 ns
     -
   * - m10
     - the repeater chains of one net shared within 100 um (38 repeaters against 60)
     - 3.128 ns
     -
   * - m18
     - m3 and m10, gate copies over 0.17 ns get twins, ``clkinv_8`` gate inverter
     - 2.901 ns
     - 3.382 ns, a delay cell 0.25 ns past the latest register
   * - m20
     - m18 with the delay cells aiming 0.08 ns under the latest register
     - 2.936 ns
     - 3.173 ns, skew 0.399 ns, clock pins 113 ps at tt
   * - m24
     - m18, aim 0.10 ns under
     - 2.936 ns
     - 3.162 ns, but one gate net read 173.9 ps at tt

The release flow takes m20's changes. On the release placement, which the ``scan_en`` tree moved, they gave 3.005 ns
at the tree stage and 3.397 ns in the flow's routed report (run e2), with 0.423 ns of slew at the heads' inputs:
the port's ``buf_2`` driving cell still carried the heads, their twins and delay cells (0.023 to 0.057 pF as the
placement moved). e2's gate copies also joined kept leaf nets of the ``scan_en`` tree, 6.50 ns of slew at 1,225
pins. Run e3 adds a ``clkbuf_8`` at the pin as the port's only load and gives such leaf nets back to the repairs
(commit e46f53c).

.. list-table::
   :header-rows: 1

   * - Figure, own scripts on the routed layout
     - r25
     - e1
     - e3
   * - ``clk`` insertion at ss, tt, ff
     - 3.442, 1.941, 1.314 ns
     - 3.683 ns at ss
     - 3.373, 1.907, 1.295 ns
   * - skew at ss, tt, ff
     - 0.427, 0.253, 0.180 ns
     - 0.410 ns at ss
     - 0.427, 0.275, 0.198 ns
   * - largest tree slew at ss
     - 0.352 ns
     - 0.459 ns
     - 0.347 ns
   * - clock pins at tt
     - 105 ps
     - 104 ps
     - 110 ps
   * - trunk nets on the double rule
     - 1,943
     - 1,947
     - 2,474
   * - clock cells (trunk and leaves, gate copies, delay cells)
     - 1,416, 354, 1,110
     -
     - 850, 1,061, 2,008

The margin on the release layout is 0.127 ns, against 0.058 ns in release 1.1 and an aim of 0.35 ns. On r25's
placement the same structure reached 0.327 ns, so the latest branch still moves with the placement, and the aim is
not met on the release layout.

Release 1.2
-----------

Run r27 is commit e46f53c built by ``make gds views`` from a clean checkout with an empty ``build/`` and ``HOME``
(22 minutes at 8 threads). It reproduced e3's layout to the byte, and every view check passed. Sign-off run sf17
(``signoff run signoff/jsc.toml -j 7 -D layout=build/release_r27 --record``, on a copy of r27's DEF, GDS and
netlists):

::

    PASS  slack        45 of 45 items passed, 467 s
    PASS  ir           2 of 2 items passed, 1099 s
    PASS  lvs          11 of 11 items passed, 1476 s
    PASS  drc          3 of 3 items passed, 2414 s
    OPEN  goals        1 of 2 items passed, 0 s
            fail die_area_um2: 4.8414e+06 (at most 4.557e+06)
    SIGNOFF OPEN jsc (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r25 (sf15)
     - r27 (sf17, own scripts on e3)
   * - cells in the routed report
     - 67,912
     - 68,220
   * - cells added by the layout, not physical (``scripts/added_cells.py``)
     - 19,547, 146,955 um2
     - 19,820, 158,703 um2
   * - of which clock trunk, gate copies and delay cells
     - 2,880
     - 3,919
   * - of which ``scan_en`` (placer buffers, or tree)
     - about 1,180
     - 711
   * - utilization of the free core (own)
     - 54.1%
     - 55.2%
   * - setup at ss, function and shift mode
     - +0.248 / +0.409 ns
     - +0.431 / +0.782 ns
   * - hold at ff
     - +0.095 ns
     - +0.096 ns
   * - ``clk`` insertion at ss (own)
     - 3.442 ns
     - 3.373 ns
   * - ``clk`` skew at ss (own)
     - 0.427 ns
     - 0.427 ns
   * - clock-tree slew at ss (own)
     - 0.352 ns
     - 0.347 ns
   * - clock pins at tt (own)
     - 105 ps
     - 110 ps
   * - trunk nets on the double rule (own)
     - 1,943
     - 2,474
   * - routed netlist against placed (own)
     - no own proof
     - equal
   * - Liberty view at ss, tt, ff
     - 24.6, 13.1, 2.6 ps
     - 7.7, 4.7, 1.3 ps
   * - static IR drop
     - 0.048%
     - 0.052%
   * - power
     - 149.8 mW
     - 154.3 mW
   * - DRC, LVS
     - clean
     - clean

Scan flush, four-state reset, trunk report and utilization passed on e3, the routed netlist's equivalence with the
placed one passed on e3, and ``make views-faults`` and ``make signoff-scripts-faults`` caught every fault on r27.
The delay cells nearly doubled (1,110 to 2,008), since the gated branches are now faster and the early ones are
evened out to them. Power rose by 4.4 mW, and the clock tree has 1,039 more cells; the share of each was not
measured.

Run r28 is ``make signoff`` from a clean checkout of commit c9becdd, which holds sf17's figures, with an empty
``build/`` and ``HOME``. It reproduced r27's layout to the byte, and its sign-off command (run sf18) ended in
SIGNOFF OPEN with 28 checks passed, only the die-area goal open, and the record check within 2% of sf17's figures
(18 of 18). The whole run took 82 minutes, and all 8 own scripts passed in it.
