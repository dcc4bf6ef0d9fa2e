Runs p1 and p2: placed timing at the slow corner
================================================

Both runs take the flow to detailed placement (``make dplace``) and time the placed design at ss_100C_1v60 with the
end-of-life derates, 0.36 ns of uncertainty and ideal clocks.

Run p1 (commit 37bb8fd) missed setup in lane 1 only:

.. code-block:: text

   setup at the slow corner: WNS -0.966 ns, TNS -3.020 ns over the 3228 reported endpoints
   u_lane_1   -0.966 ns  u_lane_1.upper_from_a -> u_lane_1.c3_3[14]  (17 cells, arrival 12.142 ns)

The start point is the select flop of the tap mux ahead of the Lagrange coefficients. It drove all 32 bits of the
mux, and repair had put a chain of six inverters on it, 1.38 ns before the first mux cell. The coefficient sum itself
took 8.9 ns. Lanes 0 and 2 had the same logic with +0.28 and +0.32 ns, so the miss came from the load on one flop and
where lane 1's cells were placed.

The fix holds each select once a byte (six flops become 24 a lane). Run p2 (commit f082971) on the same floorplan:

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Worst unit
   * - p1
     - -0.966
     - -3.020
     - 0.283
     - lane 1
   * - p2
     - +0.333
     - 0.000
     - +0.286
     - lane 1 (+0.333)

The placed picture of p2 is ``runs/p2_placed.png``. Global routing estimated at placement leaves 5,942 gcell edges over
the adjusted capacity, all with free tracks. A few slew misses on the scan enable tree and on two SRAM select pins
remain at this stage and are for the repair after the clock tree. Hold was read with ideal clocks only.
