JSC integration notes
=====================

JSC is delivered as a hard block for the processor's top level. The top places it with its notch around the spectral
block, feeds its two clocks and resets, and joins its supply pins on met5.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - the routed block with the SRAM macros and the kit's cells
   * - LEF
     - an abstract with the L outline, the pins on met1 to met4 and the supply pins on met5
   * - Liberty
     - a timing model for each of ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, each written in a session of its own
   * - netlist
     - the final Verilog netlist with the scan chains
   * - SPEF
     - parasitics for each corner
   * - SDC
     - the constraints of the ``func`` and ``shift`` modes, with the derate and transition scripts they source

Outline and pins
----------------

The block is an L whose bounding box is 2,999.2 x 1,876.8 um. Its southeast quarter is the notch, which the spectral
block fills, and the block carries placement and routing blockages on every layer there. Sample and metrology inputs
are on the west edge, the register port, clocks, resets and test ports on the north edge, the corrected output on the
notch's north-facing edge and the ghost bins on the notch's west-facing edge. Both interfaces to the spectral block
leave at the notch's inner corner, so the spectral block's pins for them belong at that corner.

Signals use met1 to met4 inside the block. The top can route over it on met5 only where its own grid leaves room.

Clocks and resets
-----------------

``clk`` is the 83.3 MHz core clock and ``reg_clk`` the 20 MHz register clock, asynchronous to it. Both run at 25 MHz in
scan shift. The ``clk`` pin sits on the north edge in the gap between the lane 1 and lane 2 macros. The block's tree
has at most 3.5 ns of insertion delay, and the top balances its own registers on the block's ports to that latency.

``rst_n`` and ``reg_rst_n`` are asynchronous, active low, and are synchronized inside. Each must be held low for at
least 200 ns. Either may be asserted alone, with the results given in the specification, section Resets.

``scan_en`` and ``test_mode`` are 0 in functional operation. In shift mode both are 1. Chains 0 to 6 are clocked by
``clk`` and chain 7 by ``reg_clk``.

Port timing
-----------

The block's budgets assume these delays outside it, counted from the mean clock arrival at the block's registers:
6.0 ns on the sample input, 5.4 ns on metrology, 4.8 ns on ghost bins and on the corrected output, 22 ns on the
register port, and 40% of the shift period on the scan ports. Every input is taken as driven by
``sky130_fd_sc_hd__buf_2`` and every output as loading 10 fF.

Latency through the block is fixed at 13 cycles without contention, from the acceptance of an input beat to a valid
output beat. The spectral block aligns samples to the ZPD marker on that fixed delay, so it must keep
``sample_out_ready`` high in normal operation. Output frames follow input frames by the base delay D (BASE_DELAY).

Power
-----

The supplies are ``vccd1`` and ``vssd1`` at 1.8 V, with block pins on met5. The static IR-drop limit of 2% a rail is
shared between the levels, since their drops add, so the top's grid must keep its own drop at the block's pins within
what is left. The SRAM macros have no power view, and the block's power figures take 5 mW for each of them on top of
their Liberty clock energy, which makes them estimates.
