Run s1: trial synthesis
=======================

Synthesis of the full RTL at ss_100C_1v60 (commit 37bb8fd, ``make synth``) gave 49,032 cells, 10,883 of them
flip-flops, and 0.518 mm2 of standard cells, against the 37,000 cells first planned. The specification's size is
corrected to this count. The lane count stays at 3, for the reasons the specification gives.

.. code-block:: text

   unit                cells   flops    area um2 macros
   u_timing            13856    2756      140262      0
   u_lane_2             5473    1196       58973      2
   u_ghost              5400    1126       52867      2
   u_lane_1             5377    1196       58527      2
   u_lane_0             5372    1196       58469      2
   u_metrology          4698     958       49603      0
   u_registers          3915    1103       48336      0
   u_output             3896    1141       40742      0
   u_sample_input        692     207        8182      0
   total               49032   10883      518396      8

.. list-table::
   :header-rows: 1

   * - Unit
     - Estimate
     - Measured
     - Main cause of the difference
   * - timing model
     - 6,500
     - 13,856
     - a 16 x 17 shear multiplier and an eight-entry position buffer for each lane
   * - metrology front end
     - 3,500
     - 4,698
     - four gain multipliers, 44% of the unit
   * - register port
     - 1,500
     - 3,915
     - 48 SHEAR registers of 16 bits, each flop with its own enable mux
   * - ghost fit
     - 4,000
     - 5,400
     - 256 result bits and the scaled sums held in flops

The count lies well within the 1.5 times 74,000 cells that the sign-off size check allows. Synthesis reported the
12.0 ns clock met by its own layout estimate. Placed timing is in run p1.
