Engine clock tree and route
===========================

The engine is laid out around the slice's final views (abstract LEF, and Liberty written at SS, TT and FF in a
session each). It goes from floorplan to GDS, with the slice GDS merged in, in about 2.5 minutes on 8 threads.

Slice columns on tracks
-----------------------

The slice's pins stand on its own M5 tracks, so each column of slices now starts on a multiple of the top's M5 pitch
(0.048 um). The mirrored row keeps the same x, and the channels stay within 0.05 um of 10 um. With the final slice
(116.5 x 92.1 um) the die is 524.2 x 210.3 um (2.49:1).

Spine congestion
----------------

The first global route ended with 80 gcell edges over the adjusted capacity, almost all horizontal and in the spine
at x = 360 to 420 um, on M2, M4 and M6. The merge's 1,320 queue registers sat in the spine there, where the eight
expiry buses and the two broadcasts also pass, so their pins took M2 and the access to it from about 390 wires. A soft
placement blockage over the spine now keeps the placer out and still lets repair put repeaters there. The queues
moved into the channel between columns 2 and 3, and the overflow fell to 53 edges.

.. list-table::
   :header-rows: 1

   * - Run
     - Overflowed edges
     - M2 / M4 / M6 usage
     - Setup SS at global route (ps)
   * - Spine open
     - 80
     - 15.8 / 19.8 / 8.3%
     - 24.2
   * - Spine blocked
     - 53
     - 16.5 / 20.8 / 11.6%
     - 11.6
   * - Final slice views
     - 76
     - 16.4 / 20.8 / 12.2%
     - -7.9

Every remaining edge is one or two tracks over the capacity left after the 25% adjustment and has free tracks. They
lie at the mouth of the channel between columns 2 and 3, where the expiry buses turn towards the queues (vertical on
M3, M5 and M7), and in the west strip by the record pins (tightest at 3 to 6 um, 58 to 60 um). These were not cured:
the queues in the channel are the cause that remains, and the east strip that the plan gives them failed timing at
placement before. Detailed routing on M2 to M7 ended with no violations in 20 s, and setup came out 35 ps better
than the global route's estimate.

Chain outputs
-------------

With port buffers at both levels the routed top missed setup by 68 ps, on paths from a slice's chain output to the
top's scan_out pins, which the SDC times at 1 GHz in function mode:

.. code-block:: text

   u_slice_5/clk -> u_slice_5/scan_out[0]   498.3   (the slice's arc, its clock insertion included)
   six repeaters to scan_out[12]            133.8
                                            -68.3   slack (VIOLATED)

The slice's chain ends had met their own budget with 230 ps to spare through two INVx1 repeaters, so nothing had made
them fast. The slice's repair now aims its scan_out ports at 75% of the period, and the top met setup.

Final figures
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
     - Area (um2)
   * - Placement
     - -18.0 (ideal clock)
     -
     -
     - 88,470
   * - Clock tree and repair
     - -51.5 (TNS -1,257)
     - 24.8
     - 8.1
     - 88,540
   * - Global route and repair
     - -7.9 (TNS -26.8)
     - 33.7
     - -0.2
     - 88,665
   * - Detailed route, extracted
     - 27.2
     - 13.7
     - 5.0
     - 88,665
   * - ECO (44 hold buffers)
     - 27.1
     - 35.3
     - 13.7
     - 88,668

The area includes the eight slices (85,834 um2), so the top's own cells take about 2,830 um2. The ECO round found one
endpoint under its 5 ps hold margin, added 44 hold buffers and routed them with no violations. The clk tree has 216
buffers in 11 levels; the tree builder reports 222 to 364 ps at the sinks, the slices' insertion delay included
(142 ps apart), and 40 ps of slew at the registers. pclk has 8 buffers and 19 ps of skew. The miss at the tree is on
the register file's latency statistics and on send_data to the distributor's credit counters; repair at global route
left 8 ps on the second, and the extracted route met it.

Not checked
-----------

No sign-off check ran on the engine. The top's clock skew and port skew, flat timing across both levels, the M8/M9
grid's drop, drc and lvs of the merged GDS, and the opens of the ECO's new wires are unchecked. The slice views carry
the typical-only SRAM models, so figures through them are estimates.
