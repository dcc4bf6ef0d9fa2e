JSC design review
=================

The plan was reviewed against the requirements by working concrete cases through it. Each row gives the failing case
found, its severity, the fix now in the specification, and the bench run or flow run that covers it. Bench runs are
named by their plusargs (``test=workload``), and flow runs by their record in runs/.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The first frame of every scan took the previous scan's phase and coefficients, because tau is formed a frame
       ahead and the scan start is seen only with the frame's beat 0.
     - high
     - Superseded by second-review case 1. Positions belong to the output frame, whose scan start is known D
       frames ahead, so the restart needs no second multiplier.
     - ``test=scanstart``
   * - 2
     - Whole bands routed to lanes with four-beat buffers made beat 3 wait 22 cycles, and round-robin with free
       acceptance still gave 16 cycles for beat 9.
     - high
     - Beat b goes to lane b mod 3 and is accepted only when its lane starts it on the next edge.
     - latency assertion in every run, ``test=workload`` throughput figure
   * - 3
     - The latency table left out the output register (valid at edge 14), and three lanes shared one assembly
       register.
     - medium
     - One assembly register a lane, rounding constant added with x0, saturation in the last Horner cycle, output
       register at edge 13, a 16-beat FIFO with credit pacing.
     - latency assertion, ``test=backpressure``
   * - 4
     - The read-during-write bypass replaced only the newest sample, so with offset 2 the read of pair k - 1 met its
       own write and x[k - 1] was lost.
     - medium
     - The whole written word replaces the read data when a macro's read and write addresses match.
     - ``test=offsets`` at both clamp ends (1 + 2^-12 and 62 samples) and across them, gate-level runs from random memories
   * - 5
     - Four lanes need ten macros and a 12-cycle frame, two lanes need 768 words a macro, and the sizing rule could
       still pick four.
     - medium
     - The lane count is fixed at 3 with its reason. The planned size is corrected to the synthesized count.
     - trial synthesis record in runs/
   * - 6
     - The eight macros do not fit the 46% outline with 40 um channels (1,516 um of macro in a 1,651 um wing), and
       every macro side has pins.
     - high
     - The 46% outline is tried first, then three arrangements, then the smallest outline that routes, with the
       die-area miss listed. No macro sits flush with the edge.
     - floorplan record in runs/
   * - 7
     - The tree was planned to 0.40 ns clock slew, but sign-off allows 150 ps at typical, and a leaf at 0.40 ns at ss
       gives 250 to 270 ps there.
     - high
     - The tree is built for about 0.23 ns at ss, eight stages of about 0.43 ns, with the clock pin in the gap
       between lanes 1 and 2.
     - clock slew, skew and insertion scripts at every corner
   * - 8
     - No cell meets the SRAMs' 0.04 ns limit on address and mask (``addr0``, ``addr1``, ``wmask0``) at ss, so repair
       stops and the electrical check fails.
     - high
     - A run-time Liberty copy that holds those pins and the select pins (``csb0``, ``csb1``, ``web0``, which the kit
       leaves without a limit) to the project's own 0.10 ns, a driver at each pin, and the pins listed as macro pins
       with that reason. The timer takes no limit on a pin, so the SDC holds none, and sign-off holds them to 0.75 ns.
     - own macro pin script at every corner and mode (``make check-macro-pins``), flow log
   * - 9
     - A macro turned by 90 degrees lays its met4 supply stripes parallel to the met5 straps, so a regular grid never
       reaches four macros.
     - high
     - Each turned macro gets its own met5 pair over one pair of stripes, its position snapped to them.
     - unconnected-supply check in CI, sign-off grid and IR checks
   * - 10
     - The IR basis took 5 mW a macro, but sign-off adds that to the Liberty clock energy, about 9.6 mW in all.
     - medium
     - The 5 mW of the requirements stays. The straps are sized for about 9.6 mW a macro.
     - sign-off IR check, marked as an estimate
   * - 11
     - With two resets the toggle handshake acknowledges a write that a core reset lost, and repeats an access after a
       register-port reset.
     - high
     - Both sides of the crossing block and track on either reset, ``reg_ack`` stays low until both domains are out
       of reset, and a pending request is retried once.
     - ``test=resets`` runs (seeds 1 and 2)
   * - 12
     - After a core reset the lanes sent samples from words never written, and a ghost set before the templates were
       loaded staged a wrong update.
     - medium
     - Zero output after a core reset, and the fit runs only once the host sets FIT_ENABLE.
     - ``test=resets``, ``test=ghost``, gate-level runs
   * - 13
     - A reset in mid-frame rotated the frame count against the sender, and a reset in mid-set mixed old and new
       ghost bins.
     - medium
     - After a core reset the input drops beats until the next frame start, the phase and frame count wait for the
       next scan start, and the ghost input drops bins through the next last bin.
     - ``test=resets``, ``test=sync``
   * - 14
     - The coefficient stage had one cycle for the divisions by 3 and 6, the bypass and the wire, about 11 to 12 ns at
       ss.
     - medium
     - Coefficients are computed six times over as integer sums, and the last step multiplies by mu / 6.
     - placed timing at ss with derates, runs/
   * - 15
     - The shear term needs the ZPD frame of the current scan before the metrology front end has seen it, and a
       stalled sample input moves the match of pairs to frames.
     - medium
     - The shear term uses the previous scan's ZPD offset, and the interface states that the offset is exact only
       while the sample input is not held off.
     - ``test=metrology``
   * - 16
     - A flow SDC holding ``scan_en`` at 0 leaves shift hold unrepaired, and an asynchronous reset could move an SRAM
       select between edges.
     - medium
     - The flow SDC leaves ``scan_en`` and ``test_mode`` free. SRAM select and write-enable registers take a
       synchronous reset.
     - sign-off hold in shift mode, ``test=resets``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Tau and the shear term were evaluated for input frame k, while the output belongs to frame k - D. With D = 32,
       k_zpd = 500 and sigma = 0.02, grid point 990 took a shear of -9.56 samples for +9.80, and the last 32 outputs of
       each scan took the next scan's coefficients.
     - high
     - Positions are evaluated for the output frame with its own scan index. The phase, coefficients and ZPD offset
       switch D frames after the input scan start, on the frame that carries ``sample_out_scan_start``.
     - ``test=scanstart``, ``test=metrology``
   * - 2
     - The typical-only SRAM view was scaled by 1.166 at ss, while kit cells are about 1.5 times slower there, so the
       half-cycle read path could pass sign-off and fail in slow, aged silicon.
     - high
     - At the slow corner the SRAM late derate and setup checks are also scaled by the typical-to-slow ratio measured
       on kit cells, and the fast corner alike for hold.
     - derate script, sign-off timing at ss and ff
   * - 3
     - A register-port reset alone cleared the core-side crossing registers asynchronously, so a false write strobe
       or a write with half-cleared data could reach the running register file.
     - high
     - The running side synchronizes the other reset's level, blocks strobes and tracks the toggle. The toggle path is
       longer than the reset path, and the held address and data have no reset.
     - ``test=resets`` with the register-port reset in every phase of a transfer
   * - 4
     - Zero output ended after D + 3 frames, but positive offsets reach back up to 62 samples, so unwritten words were
       sent as valid data for up to 30 frames.
     - medium
     - Zeros are sent until 64 frames are written after a core reset.
     - ``test=resets`` with offsets near 60 samples
   * - 5
     - Each ghost correction is one scan old, and at unity gain the loop oscillates (0, 0, 1, 2, 2, 1, 0 ...).
     - medium
     - The hardware saturates the loop gain at 0.5, and the specification states the return delay for which the loop
       is stable.
     - ``test=ghost`` closed loop
   * - 6
     - Nothing defined the origin of the unwrapped phase, so the ZPD marker could sit thousands of fringes off.
     - medium
     - At each input scan start the unwrapped phase is loaded from ZPD_START, and the marker is its sign change.
     - ``test=metrology``

Floorplan and clock review
--------------------------

The floorplan with routing room by macro side and the scripted clock tree were reviewed against the requirements and
the specification alone, before their first full run. The findings that hold, and what was done:

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A register six cells from the port cannot reach 3.5 ns of insertion at ss with the 1.113 derate: the kit's
       Liberty gives at least 0.24 ns for the port with its driving cell, 0.48 ns for a clock gate and 0.46 ns for
       a leaf with 24 registers, 3.58 ns in all with no wire.
     - high
     - The specification now derives the insertion delay from the Liberty bound and the trunk's wire, states
       that the limit cannot be met at ss with the end-of-life derate on this die, and builds the tree for slew
       and skew first. The insertion target stays open in the pending list with its figure. Superseded by
       clock tree rebuild case 1: the bound holds for buffers only.
     - own clock skew and insertion script at every corner
   * - 2
     - ``clkbuf_8`` leaves with 24 registers over about 200 um of wire give 0.17 to 0.19 ns of clock-pin slew at
       typical, over the 150 ps that sign-off allows.
     - high
     - Leaves are ``clkbuf_16``, and a register more than 120 um from its group gets a leaf of its own.
     - sign-off clocks check, own clock slew script
   * - 3
     - A trunk net with 1 mm of wire and six ``buf_16`` loads is at the 0.40 ns slew limit at ss.
     - high
     - Branches longer than 600 um get repeaters, buffers are split over 800 um of spread, and the root drives
       two loads.
     - own clock slew script at every corner and mode
   * - 4
     - The chosen outline leaves the cells at 31% of the free core against the 46% of the requirements.
     - high
     - Not fixed: no arrangement tried routes at a smaller outline. The die-area goal stays pending with the
       attempts recorded.
     - runs a1 to a7, *Floorplan, clock tree and closure*
   * - 5
     - The derivation of the smallest legal outline did not state the core margin or the snapping of macros to
       their supply and routing grids, which takes up to 7 um a macro.
     - medium
     - Both are stated in the specification (Routing room by macro side).
     - floorplan record of each run
   * - 6
     - The routing-room table put six address pins on the write side and none of the read address there, and left
       out the template macro's ``clk0`` on its write side.
     - low
     - Table corrected.
     -
   * - 7
     - The farthest clock sink from the pin between lane 1's macros is 2.8 to 3.0 mm away along the channels (the
       east end of lane 2), not 2.5 mm.
     - low
     - Corrected to 2.5 to 3.0 mm.
     -
   * - 8
     - Skew had no definition of corner and derate.
     - medium
     - Skew is the spread of the latest arrivals at ss with the derates, and at the other corners, with the SRAM
       clock pins counted.
     - own clock skew script
   * - 9
     - The root buffer's place was not given, and the ``clk`` port's weak driving cell needs it at the pin.
     - medium
     - The root stands within 20 um of the pin.
     - ``flow/clock_trunk.tcl``, own clock slew script at the root's input
   * - 10
     - Evening out by delay cells could overshoot, since a cell's delay grows with the slew at its input.
     - medium
     - A branch gets a cell only when it is early by twice the cell's nominal delay, over up to six rounds.
     - run t25, own clock skew script

Findings that were checked and do not hold: the track count of run a3 scaled to the 104 um channels of run a4
(664 tracks for 758 nets) does not predict a4's result, because a4's placement put fewer nets across the west wing's
edge; global routing of runs a4 and a7 closes. The ghost pins facing the bins macro's short side, and the IR basis
of 9.6 mW a macro (above the 5 mW of the requirements), were noted and left as they are.

Closure findings
----------------

Reading the layout of run r12 and its records gave the findings below, each with its fix and the run that shows
the result.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Every channel was 80 um whatever its sides carried, and the 40 um trials were judged only for legality; the
       overflow was never traced to its nets.
     - medium
     - Routing room by macro side (read 80, write 25, short 24 um), and overflow sorted by unit for every
       attempt; the horizontal channels of the west wing carry the traffic that set the outline.
     - runs a1 to a7
   * - 2
     - The input unit's control logic sat 1.5 mm from its west pins, and two port paths were closed by clock delay
       cells after routing.
     - high
     - Placement regions found by name hold the input register at its pins, the capture registers at the read
       sides, the output register at its pins and the register port at the north edge; the clock delay cells are
       taken out.
     - run a7 (sample-input paths 0.34 ns to spare), run r14
   * - 3
     - The clock tree was the tree builder's: 4.49 ns of insertion at ss, 47 tree pins over 0.40 ns, and one trunk
       net put on met1 by the post-route step.
     - high
     - The ``clk`` tree is built by script down to the leaves, with its buffers off the macros and evened out
       before and after routing; no post-route step reroutes a clock net without the trunk rule and layers.
       Insertion stays over 3.5 ns (floorplan and clock review, case 1).
     - runs t1 to t25, r13, r14; own clock scripts
   * - 4
     - Sign-off read the port paths 0.10 to 0.19 ns later than the flow, and the repair aimed 0.10 ns further.
     - high
     - The port delays' reference register is chosen on extracted wires, and the routed report uses sign-off's
       extractor, rules and cut resistances.
     - route stage on r12's global route (0.102 against 0.105 ns), *Floorplan, clock tree and closure*
   * - 5
     - The setup margin at ss was 0.016 ns and rested on clock delay cells.
     - high
     - The margin now comes from placement: no clock delay cell on a port path.
     - runs r15 and sf9 (setup +0.047 ns at ss)
   * - 6
     - Mutant 22 survived because the bench's SRAM model answered a colliding read with the old word.
     - medium
     - The bench models the macros with random read data on a collision.
     - ``test=ghost`` (11 errors on the mutant), sign-off mutants check (27 of 30)

Clock tree rebuild
------------------

Reading the clock paths of run r15 against the kit's Liberty gave the findings below, each with its fix and the run
that shows the result. The trials are recorded in *Inverter clock tree*.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The bound of floorplan and clock review case 1 counts buffer stages. A ``clkinv_16`` drives 0.2 pF at ss in
       0.27 ns where a ``buf_16`` takes 0.43 ns, so the bound does not hold for an inverter trunk, and the limit
       was called out of reach without trying one.
     - high
     - The trunk, repeaters and taps are inverters, and the leaves and gates set the clock upright again; the
       specification derives the insertion delay for inverter stages.
     - runs t28 to t32, r17; own clock skew and insertion script
   * - 2
     - Trunk buffers stood at the mean of their loads, moved to the nearest free square where the mean fell in a
       macro; on the latest path of run r15 that square lay at the die's south edge, 900 um from the loads, and
       the path ran there and back with two more repeaters.
     - high
     - Each trunk inverter, and each twin of one, stands at the branch point of its loads, found by distance
       round the macros from the pin.
     - runs t29, t30, r21 (latest register 3.10 against 3.19 ns before evening out, on placement estimates)
   * - 3
     - The net-length rule summed the branches from the driver to each load, so a net with six loads in one
       direction got repeaters it did not need; six stood on one 2.6 mm path. Counting the loads' input
       capacitance instead put repeaters in series on one branch, which take no load off the net.
     - medium
     - The rule takes the net's wire as the shortest tree through its pins, and a net over 1,000 um of it is
       split.
     - runs t31, t44, t45
   * - 4
     - Routed trunk nets carry 10 to 40% more capacitance than their placement estimates, so trunk nets built to
       just under 0.40 ns read up to 0.43 ns at ss after routing.
     - high
     - Trunk nets are built to 0.30 ns on the estimates, and a net over that gets a twin of its inverter; the root
       is not twinned, since its twins load the port.
     - runs r17, t53 to t59, r18 (largest 0.361 ns)
   * - 5
     - Single-strength delay cells ahead of a ``clkinv_16`` drove it at up to 0.84 ns of slew and made their
       branch the latest in the tree.
     - high
     - Only two-strength delay cells and ``clkbuf_4`` go ahead of a trunk inverter, and a delay cell that ends
       past the aim or over 0.30 ns of slew is taken out again.
     - runs t28, t32
   * - 6
     - Antenna diodes on clock nets have no output, and the routed evening-out stopped on them.
     - medium
     - Evening out skips cells without an output.
     - run r16
   * - 7
     - Two copies of one clock gate drove five leaves each at 0.419 ns: a gate at its largest size was never
       split.
     - medium
     - A clock gate over its aim at its largest size gets a twin that takes half its leaves.
     - run r18 (clock slew check passed)
   * - 8
     - Evening out raises the mean clock arrival, to which the port delays refer, so port paths into registers
       that stay early lose what the tree gains elsewhere (0.04 to 0.14 ns short at ss).
     - medium
     - Leaves that are small inverters may take the smallest delay cell, so that early registers are raised too.
     - runs r18, r19, r20
   * - 9
     - The core reset reaches the synchronous resets across the die through about 9 ns of buffers, so its paths
       turn on a few tens of ps of clock skew.
     - medium
     - The reset synchronizer's branch is evened out to 0.2 ns before the latest register; left out of the
       evening-out entirely it came 1.16 ns early, over the skew limit. The buffer chain itself is the repair's,
       and a distribution tree for the reset is not built.
     - runs r20 (-0.040 ns), r21, r22


Outline recovery
----------------

Reading the layout of run r22 and its records gave the findings below, each with its fix and the run that shows
the result. The runs are recorded in *Outline recovery*.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - All seven outlines of *Floorplan, clock tree and closure* kept lane 1's two macros side by side along the
       north edge and three rows of macros in the west wing; at the locked box that pair cannot be placed at
       all, and no other arrangement was measured against the goal.
     - high
     - The specification counts the arrangements that fit in the L and derives each side's room from its pins
       (read 30 um in place of 80); the floorplan script gives every arrangement's smallest legal outline, and
       three arrangements of the west-column family were placed and globally routed.
     - runs o1 to o6, o9 to o14
   * - 2
     - The grid's met4 straps stood every 27.14 um while static IR drop was 0.048% against 2%, and took a fifth of
       met4's tracks in the channels that overflowed.
     - medium
     - The specification derives the pitch from rail drop and from the channels' rows; straps stand 54.28 um
       apart.
     - runs o4, o9; sign-off run sf13 (0.048% IR drop)
   * - 3
     - The flow added about 19,000 buffers and inverters to 3,700 from synthesis.
     - medium
     - The added cells are sorted by step and unit by script; the placer's timing-driven buffering is the
       largest share, and the transition aim of 0.70 ns, the reset tree and the shorter paths of the column
       took 1,959 cells off.
     - run o9
   * - 4
     - The core reset ran through a repair chain of up to 28 buffers, and its paths closed only with the
       synchronizer's clock branch set 0.2 ns early.
     - medium
     - The reset is distributed by a tree built by script, and the early branch is gone.
     - trial rt, runs o9 and r24
   * - 5
     - 924 compare points of sign-off's RTL comparison rest on random simulation, and the README did not say so.
     - low
     - The README says so, and that the own equivalence run proves the placed netlist but gives no answer on the
       routed one, whose clock gate copies have no partner in the RTL.
     - run eq22 (exit 2)

Outline recovery review
-----------------------

The west-column floorplan, its grid and the reset tree were reviewed against the requirements and the
specification alone, after the first global routes and before the first full run. The findings, and what was done:

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The outline search keeps 7 um of snap room on every side, though a macro moves by only one site across,
       and the input strip is unused once the inputs cross lane 0's channel; without them the column
       arrangement fits the locked outline (4.547 mm2).
     - high
     - Tried: the locked outline (4.549 mm2) and three outlines between it and 4.841 mm2 were placed and
       globally routed, and each overflowed or missed setup by 2.7 to 4.9 ns. The release keeps the snap room and
       the strip; the specification states the tighter fit and its result.
     - runs o11 to o14
   * - 2
     - The rooms against the core's edges (26 to 51 um) are narrower than the met4 pitch, so a row there might
       meet no strap of one supply.
     - medium
     - Does not hold on the layout: the grid lays a strap along the core's edge, and a probe found no cell on
       run o9's placement whose rail reaches no strap of each supply. The specification says so.
     - run o9; sign-off's power grid and LVS checks
   * - 3
     - The ghost pins beside the bins macro put 67 nets and the bins' own 38 into its 32 um write room.
     - medium
     - Not changed: global routing showed no overflow there in runs o4 and o9. Kept as a weakness.
     - runs o4, o9
   * - 4
     - ``clk`` insertion is met only by luck: from the pin in lane 1's channel the farthest sinks are 2.9 mm
       away, and with one repeater and a gate inverter the path reaches 3.56 ns routed.
     - medium
     - Holds: the release layout reads 3.687 ns at ss (run r24). Moving the pin beside the column,
       fewer repeaters and gates moved up a stage gained at most 0.07 ns at the tree stage. The target stays
       open.
     - runs o9, o15, t61 to t63, y1, r24
   * - 5
     - The port with its ``buf_2`` driving cell reaches the root at 0.37 to 0.42 ns at ss, not 0.26 ns.
     - medium
     - The routed trace reads 0.27 ns at the root's input, with 0.36 ns of slew; the specification gives both.
     - run o9
   * - 6
     - An inverter stage takes up to 0.48 ns at 0.35 pF with the derate, not 0.25 to 0.40 ns, and trunk nets
       built to 0.30 ns can reach 0.38 ns routed.
     - medium
     - The specification corrects the range. Holds on the release layout: the root's net reads 0.413 ns at ss
       (own script), and the target is open.
     - run o9
   * - 7
     - The leaf slew of 0.17 to 0.19 ns is labelled typical but is the slow corner's.
     - low
     - Corrected.
     -
   * - 8
     - Lane 0's channel is over 200 um, not 60 um, and the north pins include ``reg_clk``, not ``clk``.
     - low
     - Corrected.
     -
   * - 9
     - Small slips in the arrangement count: 32 um, not 30, in the block; the family of a single turned column
       is missing; the quarter holds two unturned macros stacked.
     - low
     - Corrected.
     -
   * - 10
     - Along a turned macro the capture registers make a column 9.7 um wide, not a 2.7 um row.
     - low
     - Corrected; the 30 um room still holds it.
     -
   * - 11
     - The reset text implies every register is reset, the inverter's load is unclear, and the ``scan_en`` tree's
       delay cannot meet the flow's budget.
     - low
     - Corrected; the ``scan_en`` tree was tried and dropped for that reason.
     - run o7

Clock heads
-----------

Tracing the latest ``clk`` path of run r24 and the views' report gave the findings below. The runs are recorded in
*Clock heads and release 1.1*.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The root inverter's 0.041 pF input loaded the port's ``buf_2`` driving cell, so the clock reached the root
       0.275 ns late at 0.36 ns of slew, and the root and the inverting heads spent two stages at the pin:
       insertion 3.687 ns against 3.5 ns.
     - high
     - Each half's head is a ``clkbuf_16`` on the port's own net, with a fifth of the input load, and the root is
       gone; every branch is one stage shorter with the same parity.
     - run h1 (3.442 ns), run r25
   * - 2
     - The heads' copies took the root's net 400 um down lane 1's read channel, and its 12 pins read 0.413 ns of
       slew against 0.40 ns.
     - medium
     - A head's copy stands beside it at the pin; the port's net stays within 40 um.
     - run h1 (0.352 ns), run r25
   * - 3
     - The Liberty view check compared clock-to-output arcs, which a top derates as a cell, with flat timing that
       derates the block's wires by 1.05, so a correct model failed at ss by 1.4 ps.
     - medium
     - Outputs are compared with a flat run whose nets take the cell derate, inputs with the flat run as
       before; the check fails on a missing, empty or short slack file.
     - r24's views (26.4 to 6.8 ps); ``make views-faults``
   * - 4
     - After that change the largest difference left is the model's own, 24.6 ps on the hold of
       ``sample_in_frame_start`` at ss (pessimistic), within the 25 ps tolerance by 0.4 ps.
     - low
     - Not changed; the cause in the model was not found. Kept as a weakness.
     - run h1's views, run r25

Locked outline and release 1.2
------------------------------

Reading release 1.1 (commit 8e74693, runs r25, r26, sf15 and sf16) and its records, and three attempts at the locked
outline, gave the findings below. The runs are recorded in *Locked outline and release 1.2*.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - At the locked outline (4.549 mm2, column arrangement without the snap room across) 1,132 to 1,158 nets must
       cross the band's south edge through openings with 860 tracks. Moving the metrology pins under lane 0 and
       20 um of the register port gap to the gap west of lane 1 closed the first pass of global routing, but the
       repair took it over again at the register port gap's mouth; keeping the lanes' logic out of their read
       channels pushed lane 1 into lane 0's channel.
     - high
     - None at this outline: the release keeps the outline of 4.841 mm2, and the die-area goal stays pending with
       this limit as its reason.
     - runs q1, q2, q3
   * - 2
     - The flow timed ``scan_en`` at 4.8 ns into the 12 ns core clock, though both sign-off modes hold it and it
       changes in test only a 40 ns scan period ahead of an edge, so it was left to about 1,200 placer buffers
       sized for the core clock.
     - medium
     - ``scan_en`` is bounded by the scan period with the scan ports' 40% outside, and built as a tree by script
       like the core reset; the integration notes state the bound.
     - run e1: 711 tree cells for 1,180 buffers, 1,323 fewer cells in the routed report; scan flush on e1 and e3
   * - 3
     - The routed netlist had no completed equivalence of the project's own: the clock gate copies of the tree
       stage have no partner in the RTL, and the run ended without an answer (eq22).
     - medium
     - The routed netlist is compared with the stitched placement, which is proved equal to the RTL, with each
       copy given a partner on its original's inputs in a rewritten reference; a fault is caught only on the
       checker's verdict of a difference.
     - r25: 48,657 compare points equal; ``make equivalence-routed-faults``
   * - 4
     - The Liberty model at ss read the hold of ``sample_in_frame_start`` 24.6 ps pessimistic against a 25 ps
       tolerance. The model's writer times a gate's inputs that carry one signal as switching together, and on a
       mux whose selects are a net and its complement it cut an early arc by 26.6 ps, which flat timing does not.
     - medium
     - The models are written with a gate's inputs timed one at a time, as sign-off times them.
     - r25's views: 24.6 to 5.2 ps at ss, 13.1 to 2.4 ps at tt, 2.6 to 1.3 ps at ff
   * - 5
     - ``clk`` insertion met its 3.5 ns limit by 0.058 ns (3.442 ns at ss, r25), while the latest branch moved by
       0.04 to 0.35 ns with small changes. With the ``scan_en`` tree the placement moved, the port's net carried
       0.023 pF instead of 0.011 pF, the heads' inputs read 0.459 ns of slew, and insertion 3.683 ns.
     - high
     - Each clock gate drives its registers through copies in its leaves' places, repeaters of one net are
       shared, delay cells aim 0.08 ns under the latest register, and a ``clkbuf_8`` at the pin is the port's
       only load. The aim of 3.15 ns (0.35 ns of margin) is met on r25's placement (3.17 ns) but not on the
       release placement (3.37 ns); kept as a weakness.
     - trials m0 to m30, runs e1 to e3
   * - 6
     - The gate copies of finding 5 joined kept leaf nets of the ``scan_en`` tree, which the repairs may not
       touch, and took them to 6.5 ns of slew (1,225 pins over the limit).
     - high
     - A leaf net of the ``scan_en`` tree that a gate copy joins is given back to the repairs.
     - runs e2 and e3 (no slew miss in the flow's routed report)
   * - 7
     - A gate net of three registers routed with 257 um of wire for a 96 um span read 173.9 ps at tt, over the
       150 ps that sign-off holds, with the delay cells aiming 0.10 ns under the latest register.
     - medium
     - The release aims 0.08 ns under it, and gates over 0.17 ns get twins; one routed run a setting, so the risk
       is not bounded. The own clock slew script reports the tt figure, and sign-off holds it.
     - trials m24, m27; run e3 (110 ps)

Release 1.2 plan review
-----------------------

A fresh review of the changed sections (Timing constraints, Clock tree, Reset and scan enable distribution,
Arrangements in the L), given only the requirements and the specification, found the faults below.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - ``scan_en`` is held in both sign-off modes, so its paths are timed only in the flow; a tester that changes
       it at a clock edge, a capture faster than 40 ns, or the ``reg_clk`` chain's edges fall outside the bound.
     - medium
     - None in the design: the integration notes state that ``scan_en`` must change one 40 ns period ahead of the
       next edge; the flow keeps a hold check on it with no outside delay. Kept as a weakness.
     - scan flush on every layout
   * - 2
     - Insertion is 3.37 ns on the release layout, 0.13 ns inside the limit, while the latest branch has moved by
       up to 0.35 ns; the 3.15 ns aim is not met there.
     - medium
     - Not fixed in this release; the aim and the figure stand in the specification and the README.
     - runs e3, r27
   * - 3
     - The delay cells aim 0.08 ns under the latest register, but branches evened out to the full aim ended up to
       0.25 ns past it once routed, so a padded branch could still end 0.17 ns late.
     - medium
     - Not changed; on the release layout the latest register is 3.00 ns at the tree stage and 3.37 ns routed.
       Kept as a weakness.
     - run e3
   * - 4
     - A gate copy drives up to 24 registers and splits once, so clock-pin slew could pass 0.23 ns at ss.
     - medium
     - Copies over 0.17 ns get twins; measured on the release layout.
     - run e3: clock pins at most 0.187 ns at ss, 110 ps at tt
   * - 5
     - The gate's ``clkinv_8`` drives all of the gate's copies and is held only to the 0.40 ns limit; the
       polarity paragraph named a ``clkinv_4``.
     - low
     - The text names the ``clkinv_8``; the own slew script holds every tree pin to 0.40 ns at every corner.
     - run e3: largest tree slew 0.347 ns
   * - 6
     - Gate copies join their original's ``scan_en`` leaf net after the tree is built, which can overload it.
     - medium
     - Such a leaf net is given back to the repairs (design review, Locked outline and release 1.2, finding 6).
     - runs e2, e3
   * - 7
     - A register is up to ten cells from the port, not nine.
     - low
     - Text corrected.
     - specification
   * - 8
     - Trunk nets built to 0.30 ns on estimates could reach 0.42 ns with 40% more routed capacitance.
     - low
     - Not changed; measured routed at every corner.
     - run e3: largest tree slew 0.347 ns at ss
   * - 9
     - The die-area limit did not follow from its figures: the release's openings also carry fewer tracks than
       1,160 nets, and 4.622 mm2 closed global routing while 4.696 mm2 overflowed.
     - medium
     - The limit is stated from the router's own counts at 4.549 mm2 (860 tracks against 1,132 to 1,158 nets),
       and the text says that this edge is not the only limit.
     - runs q1, q2, o13, o14
   * - 10
     - 2,701.2 x 1,688.2 um is 4.560 mm2, not the locked 4.557 mm2.
     - low
     - Text corrected; the locked goal stands.
     - specification

Clock insertion margin and release 1.3
--------------------------------------

Reading release 1.2's clock tree on its routed layout (run r27) with ``make clock-branches``, and trials k0 to k9 on
its placement, gave the findings below. The runs are recorded in *Clock insertion margin and release 1.3*.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The latest register (3.373 ns at ss) sat behind a delay cell that the routed rounds put in, 0.084 ns past
       the latest register without delay cells (3.289 ns). The routed rounds aim at the flow's latest register,
       and the flow's extraction and sign-off's read different branches as the latest.
     - high
     - The routed rounds aim 0.08 ns under the flow's latest register, and the tree stage's 0.20 ns under the
       latest on estimates. In k9 and r29 the latest register is the latest without delay cells.
     - trials k0, k1, k7, k9; run r29
   * - 2
     - Without delay cells the latest branches were those with two trunk repeaters (3.00 ns at the median against
       2.51 ns with one), since a step of 800 um put two repeaters on every path of 1.6 to 2.4 mm.
     - high
     - Repeaters every 1,000 um, and trunk nets split over 1,300 um of wire.
     - trials k2, k9
   * - 3
     - The ``clkbuf_8`` pin buffer drove the heads' net of about 0.05 pF at 0.22 ns of slew, which every branch
       carried.
     - medium
     - A ``clkbuf_16`` at the pin (0.14 ns of slew); the latest register came 0.09 ns earlier.
     - trial k7
   * - 4
     - With one repeater fewer, a head at the pin drives a 700 um net at 0.358 ns of slew, and the tree's largest
       slew at ss rose from 0.347 to 0.363 ns against the 0.40 ns limit. On r25's placement the same settings left
       two pins at 0.454 and 0.441 ns, where twins had climbed to a head with four generations of them.
     - high
     - Not changed in the release, whose layout passes; the own slew script and sign-off hold every tree pin at
       every corner, so a new placement is taken only with their result. Kept as an open weakness.
     - trials k9, k10; run r29
   * - 5
     - A gate inverter (``clkinv_8``) drove 16 copies of its gate at 0.259 ns of slew and was on the latest path of
       r27 without delay cells, since gate inverters are held only to the trunk's 0.30 ns.
     - low
     - Holding gate inverters to the gates' 0.17 ns moved no latest register (k4) and changed nothing on the
       release's tree (k6); not kept. The branch is not the latest in r29.
     - trials k4, k6
   * - 6
     - The 0.374 ns margin is measured on the release placement; the earlier movement of 0.04 to 0.35 ns came from
       other placements and settings.
     - medium
     - Measured on r25's placement as well: 3.236 ns, a margin of 0.264 ns, so the latest branch moves by about
       0.11 ns between the two. Each release's own skew script measures the margin on its layout; kept as a
       weakness.
     - run r29, trial k10

ECO 1 plan review
-----------------

The plan of the first functional ECO (STEP_CLAMPS and ID revision 1.4 on release 1.3's routed database) was given
with the requirements to a reviewer who had no part in it. The plan's own estimates had put the read data change on
paths with several ns of slack, the counter's flops on two or three leaves and all new flops on one chain.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The read data change joins the block's latest path: ``held_address[1]`` to ``access_rdata[12]`` has
       +0.538 ns at ss with the derates (run sf19), and bits 8, 6 and 3 +0.755 to +0.801 ns. An ``or2_1`` after the
       old next state costs about 0.63 ns there, and a gate placed toward the counter adds its wire; a repair of new
       cells alone cannot win it back. Bit 8's register stands at x = 1,299 um, outside the plan's range.
     - high
     - The gates between each bit's old and new next state are placed at its register, the address decode by the
       held access and its taps on the release's strongest copies; the change is synthesized for a third of the
       period, and the router's repair sizes the change's cells and buffers the nets of its paths with every start
       cell held. Registering the selects in ``clk``, as proposed, would change the RTL's timing and was not taken.
     - runs g9 to g15, the ECO's flow run and sign-off run (end-of-life setup on all 32 bits)
   * - 2
     - Thirty-four clock pins on the two or three nearest leaves take leaves of 21 and 22 registers to 38 and 39,
       about 0.165 ns of clock-pin slew at tt against 150 ps.
     - medium
     - No leaf is given more than eight new pins or taken over 24 registers, the specification's leaf size.
     - own clock slew, skew and insertion scripts on the ECO layout
   * - 3
     - All 34 flops on one chain make it 1,581 or 1,582 flops long, a spread of 34 or 35 against the floorplan
       check's 31.6.
     - medium
     - At most half the new flops go to one chain, at the nearest links; two chains share them.
     - the ECO's stitching record and the scan flush on the ECO layout
   * - 4
     - The counter's planned centre (715.8, 704.8) um lies inside ``u_lane_0.u_macro_a``, and the strip east of it
       is full.
     - low
     - The counter's site is chosen from the routed wires, clear of the macros and their channels, at the nearest
       place with no more wire round it than the median place: (830, 870) um.
     - runs g2 to g6; the ECO's placement check (no start cell moved)
   * - 5
     - A comparison of the unsigned step with the signed difference would count a difference of zero at
       COEF_STEP = 0x100, and an ECO module sharing the mistake would still pass equivalence.
     - low
     - The change compares the 17-bit signed difference with the step widened by a zero bit, as the clamp does.
     - model tests, and the stepclamps bench run, whose first scan start has every staged coefficient equal to its
       active one at COEF_STEP = 0x100
