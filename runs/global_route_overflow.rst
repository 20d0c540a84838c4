Global-route overflow at both levels, and where the merge queues stand
======================================================================

Every layout so far went to detailed routing with some global-route edges over their adjusted capacity: 6 in the
slice and 53 to 98 at the top. Detailed routing was clean each time, but such edges leave an ECO no spare tracks
there. Both levels now end their global route with none. Each run below was judged at global route, from the
router's congestion report (one entry per overflowed edge, binned by location) and from a placement map of the cells
around each hot spot; only the final candidates went on to detailed routing.

Slice
-----

The six edges lay where the channels of the histogram macros meet the logic band, at (78.7, 30.8) and (95.8, 29.6)
um, each one track over. A lower placement density (0.56 for 0.62) left four of them in the same places. Placement
that aims at 85% of the routing capacity in place of 100% (``-routability_target_rc_metric 0.85``) spread the cells
there and left none:

.. code-block:: text

   before  [INFO GRT-9010] 6 gcell edges exceed the adjusted capacity by 6 tracks; all have free tracks.
   after   Tightest area (94.6, 31.9) (96.9, 34.2) um: 106% of what detailed routing can fill
           6_groute: func_SS setup 39.7 (TNS 0.0) hold 32.8 ... func_FF hold 15.1

The routed slice has +42.4 ps of setup and 14.2 ps of hold at FF in the flow's own timing (+50.7 and 14.1 before).

Top: the causes
---------------

With the new slice, the top's global route had 33 overflowed edges, in three places:

- M6 over the east edge of ``u_slice_2`` (x = 383 um, y = 97 to 106 um) and over the edges of the middle channel
  (x = 256 to 267 um): expiry buses that leave the slices' rows for the merge queues, one track over the 10% that M6
  had after the 25% adjustment.
- The mouths of the middle channel and of the channel between ``u_slice_2`` and ``u_slice_3``, where everything that
  crosses the spine and the expiry buses that turn down to the queues meet the slices' corner pins.
- The west strip at y = 56 to 59 um, on every vertical layer. The placement map showed why: the distributor's logic
  stood at the two ends of the strip's box (946 cells in 16 um at its south end, 35 in the 80 um between), because the
  placer keeps cells that are not in a strip's group out of the box, and only the registers were in it.

Top: the fixes
--------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflowed edges (first route / after repair)
     - Setup at global route (ps)
   * - base
     - the floorplan that stood, new slice
     - 34 / 33
     - -7.5
   * - m6
     - M6 and M7 keep back 10% in place of 25%; channel between ``u_slice_2`` and ``u_slice_3`` at 12 um
     - 2 / 2, both in the west strip
     - +18.4
   * - cones
     - the west strip's group also takes the logic that feeds its registers alone (791 cells)
     - 2 / 2, both at the middle channel's mouths
     - +25.9
   * - middle
     - middle channel at 12 um as well
     - 0 / 0
     - +20.7
   * - 11.95
     - both channels at 11.95 um, since 12 um on the M5 track grid came out at 12.01 um, over the limit
     - 1 / 1, in the spine by the expiry pins of ``u_slice_2``
     - +17.9
   * - mouths
     - the first 6 um of every channel above and below the spine kept free of cells (soft blockages)
     - 0 / 0; tightest area 112% (120% before)
     - -6.6

M6 and M7 carry no pins at the top, so the quarter that the adjustment keeps back for pin access is not needed there;
detailed routing has been clean on them in every run. Two other tries at the west strip did not serve: a box over
three quarters of the die's height moved the pile to its new end (1 edge), and an 18 um strip cleared the west, but
the distributor's credit counters were then clocked 60 ps before the mean and the record inputs missed setup by
37.1 ps after routing.

The last run went on to detailed routing:

.. code-block:: text

   floorplan: slice 116.532 x 92.070 um, die 528.066 x 210.330 um (2.51:1)
   floorplan: 331 registers in the west strip
   floorplan: 791 cells of logic join them
   7_route: func_SS setup 17.5 (TNS 0.0) hold 32.3 (TNS 0.0), func_FF ... hold 12.4 (TNS 0.0)
   [INFO DRT-0199]   Number of violations = 0.
   9_final: func_SS setup 17.4 (TNS 0.0) hold 32.4 (TNS 0.0), func_FF ... hold 12.4 (TNS 0.0)

``signoff run signoff/rto_engine.toml --only slack,clocks,electrical`` on it passed (setup +17.2 ps, hold +13.8 ps).
The die grew from 524.2 to 528.1 um, 111,067 um2 against the goal of at most 113,000 um2.

Where the merge queues stand
----------------------------

The plan put the merge queues in the east strip, and they stood in the channel between ``u_slice_2`` and
``u_slice_3``, where the placer had taken them. Two runs tried the east again, each with every merge register in a
region there:

.. list-table::
   :header-rows: 1

   * - Run
     - Region of the merge registers
     - Overflowed edges, placement estimate
     - Setup, placement estimate (ps)
   * - east strip
     - the east strip widened to 24 um
     - 9,338 (global route then stopped, GRT-0232)
     - -327.4
   * - east spine
     - 14 um strip and the spine east of ``u_slice_3``'s record pins
     - 3,663
     - -218.6

In both, the 1,320 queue registers and their read muxes packed into a few thousand um2 next to ``u_slice_3``, whose
outline blocks M2 to M5, so their vertical wiring overflowed thousands of edges there, and the expiry buses of the
western slices took long repeater chains. The specification now places the queues where the expiry buses come down
from the spine: 956 of the 1,320 queue registers in the channel between ``u_slice_2`` and ``u_slice_3``, 205 below
it in the south strip, 156 (most of ``u_slice_1``'s queue and parts of two others) in the middle channel and 3 in the
spine.
The east strip holds the merge's request and skid registers. The floorplan check holds most queue cells to that
channel and none in the west or east strip, and its bad engine case, which moves them into the east strip, fails.

Not checked
-----------

The whole sign-off of this layout is the clean-checkout run recorded in ``runs/signoff.csv``; the runs above used
the flow's timing, the subset of the sign-off named above, and the router's reports.
