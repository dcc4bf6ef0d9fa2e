Run f1: outline and macro arrangement
=====================================

The floorplan script (``flow/floorplan.py``, commit 37bb8fd) sizes the L outline from the synthesized cell area at 46%
and tries three macro arrangements with 40 um channels. The attempt record from ``make floorplan``:

.. code-block:: text

   standard cells 49032, area 518396 um2; macros 8, area 2182482 um2
   outline at 46%: 2692.5 x 1682.8 um, core L 3.310 mm2

   arrangement     at target   widest channel   smallest legal outline   bounding box   utilization
   architecture    illegal           36.4 um     2999.2 x  1876.8 um      5.629 mm2    26.8%
   stacked         illegal            0.0 um     3374.6 x  2110.7 um      7.123 mm2    17.0%
   north_row       illegal            0.0 um     3181.4 x  1991.0 um      6.334 mm2    21.1%

No arrangement places at the 46% outline. The plan's arrangement, with lane 0 turned in the west wing, comes closest,
with channels of 36.4 um. Its smallest legal outline with 40 um channels is 2,738.8 x 1,713.6 um.

That outline placed legally but did not route. Because the macros block met1 to met3 and most of met4, all wiring
between units runs in the channels. The channel width was then raised with everything else held, and the placed
design was judged at global route:

.. list-table::
   :header-rows: 1

   * - Channel
     - Outline (um)
     - Global route at placement
   * - 40 um
     - 2,738.8 x 1,713.6
     - 10% of the die over capacity, peak 516%
   * - 60 um
     - 2,868.6 x 1,795.2
     - 5%, peak 277%
   * - 70 um
     - 2,951.4 x 1,846.9
     - 4%, peak 180%
   * - 80 um
     - 2,999.2 x 1,876.8
     - within free tracks
   * - 100 um
     - 3,130.8 x 1,958.4
     - within free tracks

At 40 um, routability-driven placement (11%), a placement density of 0.5 (9%) and soft blockages over whole channels
(15%) did not cure the overflow. The hot spots were the horizontal channels of the west wing and the channel above
lanes 1 and 2. The outline stands at 80 um channels, 2,999.2 x 1,876.8 um. Its bounding box of 5.63 mm2 is 24.2% over
the 4.53 mm2 that 46% gives, which is listed as a miss. These channel runs were made while the flow was being written,
with the channel width as the only setting changed (``MACRO_CHANNEL`` in ``flow/config.mk``), and are not kept as
separate records.
