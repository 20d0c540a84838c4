Engine placement: strips, chain pins and repeaters
==================================================

The engine is 518.6 x 208.2 um (2.49:1). The eight slices, 115.1 x 91.0 um each, stand in two rows about a 12 um
spine, with 10 um channels and 14 um strips on the west, east and south sides. The slices come from their abstract
and their timing model after placement, so the clock is ideal on both sides of their pins.

Free placement
--------------

Left free, the placer put the distributor and the merge into the spine between slices 1 and 2 and between slices 2
and 3, where their wires to the slices are shortest. The west strip stayed empty, and the ACK input path then ran from
the west pins to the middle of the die:

.. code-block:: text

   Startpoint: ack_data[1] (input port clocked by clk)
   Endpoint: u_distributor.send_credits[0][3]$_DFF_P_
                                 -35.3   slack (VIOLATED)

Fences
------

Synthesis keeps module names on registers only, so a module can be held to a strip by its registers, and its logic
follows them. With every register of the distributor and time base in the west strip, of the merge in the east strip,
and of the APB side, crossing and BIST control in the south strip, the merge's 1,477 registers were packed into a
14 um strip while their read muxes spread along the spine. The arbiter path then missed by 460 ps, with slews of
190 ps on its long nets. We hold the merge by its output registers only, so that the queues stay near the expiry
buses and the request register near the east pins. The south box spans two slice widths about the middle channel.
The core reset synchronizer is left free, because it drives every ready output and every slice.

Two misses of the next run came from the layout, not the logic. The core reset synchronizer in the south strip was about
300 um from send_ready on the west edge (-70 ps), and the top's last clk chain ended in the east strip while its
scan_out pin stood in the middle of the south edge (-134 ps in func mode, where scan_out is timed at 1 GHz). The
first and last of the top's clk chains now have their pins under the west and east strips, since the stitch cuts the
clk flops from west to east.

Repeaters
---------

The spine hop from the distributor to slices 3 and 7 then missed by 115 ps. Its 420 um run had been buffered for slew
only, by BUFx2 and BUFx3 cells of 80 to 100 ps each:

.. code-block:: text

   Startpoint: u_distributor.slice_ack_path[1]$_DFFE_PP_
   Endpoint: u_slice_7
        1   12.2   99.8   92.5  467.4 ^ max_length5684/Y (BUFx2_ASAP7_75t_R)
                                 -115.4   slack (VIOLATED)

Setup repair on the legal placement (pins kept in their order, for the equivalence check) rebuilt the repeater chains
and closed every path, on both the placement and the global route estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS placement (ps)
     - TNS placement (ps)
     - WNS global routes (ps)
     - Overflowed edges
   * - Free
     - -35.3
     - -605.3
     - -75.5
     - 96
   * - Every register fenced
     - -460.4
     - -26,594.2
     - -849.2
     -
   * - Merge by its outputs, chain pins moved
     - -115.4
     - -1,051.8
     - -142.2
     -
   * - With setup repair
     - 0.0
     - 0.0
     - 0.0
     - 85

Routing usage is 8.1% over M2 to M7. The 85 overflowed edges, by 1 to 3 tracks, lie in the spine at x = 360 to 390 um,
where the merge queues gather the expiry buses. SLVT cells are 1,405 of 14,938 (9.4%), and the top's own chains hold
851, 851, 852 (clk) and 86 (pclk) flops. With the later slice (115.5 x 91.0 um) the die is 520.1 x 208.2 um, the
worst slack is +45.9 ps on the placement estimate and +4.3 ps on the global routes, with 73 overflowed edges and
9.6% SLVT cells. The stitch puts the four first synchronizer stages of clk and the two of pclk at the fronts of
their chains.

Not checked
-----------

The slice views are from before the clock tree, so the top sees no slice insertion delay. Hold, the other corners and
the shift and bist modes were not looked at, and the supply mesh was not analysed for drop.
