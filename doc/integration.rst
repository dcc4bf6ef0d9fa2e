JSC integration notes
=====================

JSC is delivered as a hard block for the processor's top level. It is an L-shaped sky130hd block whose southeast
quarter is left free for the spectral block, with eight SRAM macros inside, signals on met1 to met4 and a power grid
on met4 and met5 whose met5 straps are the block's supply pins. The top places it with the spectral block in its
notch, feeds its two clocks and resets, joins its supply pins with its own met5 grid and times it by its Liberty
model. The figures below are those of flow run r38 at commit 15556b7 with sign-off run sf30, and change with the
layout.

Views
-----

``make views`` writes the views into ``build/jsc/views`` from the final routed database, and ``make signoff`` builds
them as well. Each view has a check, which ``make views`` runs, and ``make views-faults`` hands every check a damaged
copy of its view, which the check must refuse.

.. list-table::
   :header-rows: 1
   :widths: 12 26 32 30

   * - View
     - Files
     - Integration step
     - Check
   * - GDS
     - ``jsc.gds``
     - stream-in at the top, chip DRC and LVS
     - sign-off's DRC and LVS of the block
   * - LEF
     - ``jsc.lef``
     - floorplan, macro placement, top routing and power grid
     - pins, their layers and sides against the final DEF, no obstruction or pin in the notch, every routing layer
       closed over the L
   * - Liberty
     - ``jsc_ss_100C_1v60.lib``, ``jsc_tt_025C_1v80.lib``, ``jsc_ff_n40C_1v95.lib``
     - synthesis, repair and timing of the top in function mode
     - setup and hold slack at every port with a port delay, model against flat timing of the layout
   * - netlist
     - ``jsc.v``, ``jsc_physical.v``
     - simulation and equivalence at the top (``jsc.v``), LVS and power connections (``jsc_physical.v``)
     - same logical instances and connections in both, no fill, decap or tap cell in ``jsc.v``
   * - SPEF
     - ``jsc_ss_100C_1v60.spef`` (maximum RC), ``jsc_tt_025C_1v80.spef`` (nominal), ``jsc_ff_n40C_1v95.spef``
       (minimum)
     - flat timing of the top with the block's netlist
     - read by the timer with no net of two pins or more left without parasitics
   * - SDC
     - ``jsc_func.sdc``, ``jsc_shift.sdc``
     - port budgets of each mode, constraints of the block in a flat top run
     - read on the layout with no object unmatched

``jsc_physical.v`` holds every cell with its supply pins, 151,983 instances in r38. ``jsc.v`` leaves out the fill,
decap and tap cells and any antenna diode that is on no net (86,110 of them), which leaves 65,873 instances. The SPEF
views are extracted as sign-off extracts them, with the same rules and cut resistances. All 69,002 nets of two pins
or more are annotated in each.

The Liberty models are written in function mode, one corner a session with only that corner's libraries loaded, so that each model carries its own corner's delays, with the corner's end-of-life derates loaded, and with a gate's inputs timed one at a time, as sign-off's timer takes them. Their setup and hold checks carry the derates, but their delay arcs (clock to output and clock-tree paths)
come out without them. The top therefore applies the derates to the block's instance as to its own cells, and the
check times the model the same way. Since the top's cell derate of 1.113 then falls on the block's wires inside a
clock-to-output arc too, where the layout derates them by 1.05, the outputs are compared with a flat run whose nets
take the cell derate, and the inputs with the flat run as the layout is timed.

.. list-table:: Model against flat timing of the layout, largest difference over 670 port checks, run r38
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
     - Tolerance
   * - ss_100C_1v60
     - 7.6 ps (``sample_out_data[32]``)
     - 3.9 ps
     - 25 ps
   * - tt_025C_1v80
     - 4.8 ps
     - 1.7 ps
     - 25 ps
   * - ff_n40C_1v95
     - 1.4 ps
     - 1.1 ps
     - 25 ps

The largest setup differences are pessimistic. A gate's inputs are timed one at a time because inputs that carry
one signal, timed as switching together, shorten an early arc of a mux whose selects are a net and its complement.

On r38's views every check refused its damaged copy (``make views-faults``), including an empty flat run of the
outputs. The Liberty check's damage scales the first setup arc of an input (``ghost_in_last``, 2.11 to 3.09 ns at ss)
by 1.2 and also lengthens it by 0.1 ns, so that a short arc would move by more than the tolerance as well.

Outline and pins
----------------

The bounding box is 2,781.16 x 1,740.80 um (4.841 mm2), and the notch spans (1,390.58, 0) to (2,781.16, 870.40) um,
half of each side. The LEF's size is the bounding box. Its obstructions cover the L on every layer the block uses
(nwell, pwell, li1 and met1 to met5), less a spacing's width around each pin, and nothing lies in the notch on any
layer. The block's own placement and routing blockages in the notch stay in its layout and do not appear in the
abstract. A placer that counts the bounding box sees the spectral block overlap JSC, so the two are placed as fixed
instances, and the overlap check of the top's floorplan is expected to flag them.

.. list-table:: Signal pins
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Interfaces
   * - west
     - met3
     - 101
     - sample input, metrology
   * - north
     - met2
     - 105
     - register port, ``clk``, ``reg_clk``, resets, ``scan_en``, ``test_mode``, scan chains
   * - notch's north edge (y = 870.4 um)
     - met2
     - 68
     - corrected output
   * - notch's west edge (x = 1,390.58 um)
     - met3
     - 67
     - ghost bins

The ports and their timing are given in JSC interface, section Ports. The sample and metrology inputs enter on the
west edge from y = 1,103.30 to 1,239.30 um, across the channel between lane 0's macros. The corrected output leaves at the notch's inner corner, from x = 1,411.51 to 1,534.79 um, and the ghost-bin pins run along the notch's west
edge from y = 75.14 to 793.22 um. The spectral block's pins for them therefore belong on its north edge near its
northwest corner and along its west edge. ``clk`` is on the north edge at x = 1,260.63 um, in the 74 um channel
between lane 1's two macros, and its only load is the tree's pin buffer (``clkbuf_16``, 0.007 pF) beside the pin. The other
north pins lie from x = 1,727.99 to 1,822.75 um, between lanes 1 and 2. Only met5 is free for top wiring over the block, and there only
on the supply stripes.

Power
-----

The supply pins are ``VDD`` and ``VSS`` at 1.8 V, and the SRAMs' ``vccd1`` and ``vssd1`` are joined to them inside.
Each pin is a set of horizontal met5 stripes, 1.6 um wide, 65 for each net. The regular stripes, 63 of each
net, lie at a pitch of 27.2 um, with VDD centred at y = 38.08 um + k x 27.2 um and VSS 13.6 um lower, in block
coordinates. Over the turned SRAMs a further VDD and VSS pair, 3.4 um apart, lies at y = 46.58 and 43.18 um over the
bins macro and at y = 1,025.78 and 1,022.38 um over lanes 1 and 2. Stripes above the notch run from x = 10.12 to 2,771.04 um, and those beside it from x = 10.12 to 1,388.98 um, 1.6 um short of the notch. No grid enters the
notch.

The LEF leaves a band free on met5 along every stripe, 1.6 um either side of it and on to the edges of the L. The
top's met5 straps join the block over those bands. They must have the block's width, pitch and offset, so the block is
placed at a y where its regular stripes fall on the top's strap positions, and each strap must run over its stripe's
whole length. The two pairs over the turned SRAMs lie off that pitch. They are joined to the rest of
the grid inside the block, but the IR figures below take them as fed as well. The top's met4 does not reach the block,
since met4 is closed over the L.

.. list-table:: Static IR drop, run sf30
   :header-rows: 1

   * - Rail
     - Block's drop
     - Limit for the rail
     - Left for the top
   * - VDD
     - 0.047% (0.85 mV)
     - 2% (36 mV)
     - 1.95%
   * - VSS
     - 0.048% (0.86 mV)
     - 2% (36 mV)
     - 1.95%

The drops add, so the top's grid, package and pads must keep their own drop at the block's pins within what is left.
The block's figures take ideal supplies over the whole length of all 65 VDD and 65 VSS pin shapes and the sign-off
power of 149.7 mW (83 mA). A top that joins the stripes only at their ends raises the block's share, and that case
has not been analysed. The SRAMs have no power view, and the power figure takes 5 mW for each of them on top of their
Liberty clock energy, so it is an estimate.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Function mode
     - Shift mode
     - Insertion at ss, tt, ff
   * - ``clk``, core
     - 12.0 ns
     - 40.0 ns
     - 3.158, 1.795, 1.224 ns
   * - ``reg_clk``, register port, asynchronous to ``clk``
     - 50.0 ns
     - 40.0 ns
     - 0.911, 0.504, 0.337 ns

Insertion is the latest register or SRAM clock pin with the derates, from an input driven by
``sky130_fd_sc_hd__buf_2``. The skew of ``clk`` is 0.473 ns at ss, 0.298 ns at tt and 0.219 ns at ff. Its insertion
at ss meets the 3.5 ns goal of JSC specification, section Clock tree, by 0.342 ns (2.848 ns without the derates). The
Liberty models give the latency as clock-tree path arcs by input slew, without the derates (2.26 to 3.03 ns for
``clk`` at ss over the table's input slews), and the top balances its own registers on the block's ports to them.
Each clock must reach its pin within the clock-path transition limit of 0.40 ns.

Inside the block the ``clk`` tree stays within that limit at every corner: at most 0.362 ns at ss, and the register
and SRAM clock pins see at most 0.221 ns at ss.

``rst_n`` and ``reg_rst_n`` are asynchronous and active low, and each is synchronized inside in its own domain. Each
must be held low for at least 200 ns (four ``reg_clk`` cycles), alone or with the other. Either may be asserted alone,
with the results given in JSC specification, section Resets. In function mode ``scan_en`` and ``test_mode`` are 0.

Scan
----

Shift mode holds ``scan_en`` and ``test_mode`` at 1 and runs both clocks at 40 ns. Every flip-flop is on one of eight
chains, and no chain crosses a clock domain. ``scan_en`` must change at least one 40 ns period ahead of the next clock
edge, with 16 ns of that period outside the block, because its distribution inside is built to that bound and not to
the core clock.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flip-flops
   * - 0, 1, 2, 4, 5
     - ``clk``
     - 1,557 each
   * - 3, 6
     - ``clk``
     - 1,558 each
   * - 7
     - ``reg_clk``
     - 99

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. The lengths are those of the stitching, and a flush of every
chain through the final netlist returned its pattern after exactly that many cycles. The longest chain sets the
shift length at 1,558 cycles.

Timing at the top
-----------------

The SDC views hold each mode's clocks, case analysis, exceptions, port delays and output loads. Their port delays
count from the mean clock arrival at the block's registers, through ``-reference_pin`` on a register clock pin of the
block, so they name the block's own ports and pins as a run of the block alone does. The budgets are those of JSC
specification, section Timing constraints. The views leave out the driving cells, derates and
transition limits, which the top sets for itself.

The top sources ``constraints/transition.tcl`` and ``constraints/derate.tcl`` as the block's own mode constraints do,
after setting ``SIGNOFF_ROLE`` to ``slow``, ``typical`` or ``fast`` for the corner, with
``constraints/corner_ratio.tcl`` beside them. The derate script sets the late cell derate of 1.113 (5% on-chip
variation and 6% end-of-life aging), an early one of 0.95 and nets at 1.05 and 0.95. These design-wide derates must
also reach the block's instance, whose model delay arcs carry none, so no derate of 1 is set on it. Its setup and hold
checks carry the derates already and take no cell-check derate at the top. The SRAM derates of the script select the
kit's SRAM cells by name, so at the top they reach only SRAMs placed there. The transition script limits data paths to
0.75 ns and clock paths to 0.40 ns.
