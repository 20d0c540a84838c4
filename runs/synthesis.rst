First synthesis of both levels
==============================

We synthesized the slice with ``PATHS_PER_SLICE`` = 32 and the engine around eight black-box slices, at the slow
corner (SS, 0.63 V, 100 C) in the RVT, LVT and SLVT flavours, under the function-mode constraints. The engine was
timed by the slice's timing view from its first placement. Registers keep their names, so the netlists pair with the
RTL, and every flop is a plain ``DFFHQNx*`` that the layout later swaps for its scan twin, so the counts below already
stand for the scan flops.

Cells and flops
---------------

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Clock gates
     - Macros
     - SLVT share
     - Cell area without macros (um2)
   * - ``rto_slice``
     - 20,476
     - 4,435 on clk
     - 32
     - 8
     - 5.5%
     - 2,998
   * - ``rto_engine`` (without the slices)
     - 9,983
     - 2,555 on clk, 86 on pclk
     - 9
     - 0
     - 2.5%
     - 1,443

The cell counts include flops, clock gates and macros, and the areas count the plain flops, before the scan swap.
The whole engine comes to 8 x 20,476 + 9,983 = 173,791 cells before layout, against the plan's 212,000, and the
engine's own share is below its estimate of 12,000. The SLVT share stays far below the limit of 35%.

Paths per slice
---------------

The slice was synthesized again at 24 and 28 paths from a copy of the package, with the same script.

.. list-table::
   :header-rows: 1

   * - ``PATHS_PER_SLICE``
     - Cells
     - Flops
     - Slack by the layout estimate (ps)
   * - 24
     - 18,294
     - 3,899
     - 5
   * - 28
     - 19,609
     - 4,167
     - 6
   * - 32
     - 20,476
     - 4,435
     - 2

Each path costs about 270 cells, so no accepted value reaches 25,000. We propose ``PATHS_PER_SLICE`` = 32, which
comes nearest. Layout adds repair and hold buffers on top of these counts.

Scan segments
-------------

A chain holds one segment of a bottom-row slice and the same segment of the slice facing it, so it holds
2 x 4,435 / S flops. The limit of 1,000 needs S of 9 at least (986 flops, too close to the limit). S = 10 gives 888
flops, within the plan's 950, and the present S = 12 gives 740 with 52 chains in all. We propose S = 10, which keeps
eight fewer chains across the spine. The engine's 2,555 clk flops fill its three clk chains with 852 each, and its
86 pclk flops the last one.

Timing
------

Synthesis times its netlist by an estimate of the layout (wires, clock tree and the buffers that layout adds). On
that estimate the slice meets 1.0 GHz with 2 ps to spare and the engine misses by 3 ps:

.. code-block:: text

   [FLOW-040] 20476 cells, 4435 of them registers, area 5016.5; the clock of 1000 ps is met with 2 ps to spare
   [FLOW-040] 9991 cells, 2641 of them registers, area 45314.5; the clock of 1000 ps is missed by 3 ps
   Path from u_slice_5/scan_out[0] to scan_out[12]: starts at 0.000, arrives at 237.107, is needed at 233.914

The engine's worst path runs from the last flop of a scan segment in a top-row slice, through the slice's view, to a
``scan_out`` port, whose function-mode budget is 500 ps. The layout must keep that wire short, since the segment ends
on the spine side of the slice and the port is on the south edge.

Timed with ideal clocks and no buffers at all, the slice shows -174 ps (TNS -39,043 ps) and the engine -528 ps
(TNS -14,175 ps). These are nets that synthesis leaves to layout: the collars' test-select flops drive 64 mux selects
each, and the time base drives all eight slices. The first placements of both levels met timing after repair.

Slice port budgets
------------------

Every slice port crosses one spine hop to or from a register at the top. The far slice sits up to 420 um from the
strip that it talks to, on M4 for the send and ACK broadcasts and on M6 for the expiry buses. We timed that hop at SS
in OpenSTA with the kit's wire figures, from a ``DFFHQNx2`` at one end to a ``DFFHQNx1`` at the other, with 5% derates.

.. list-table::
   :header-rows: 1

   * - Wire
     - Repeaters
     - Arrival at the far flop (ps)
     - Of which clock to output (ps)
   * - 420 um on M4
     - 3 x BUFx12f
     - 358
     - 95
   * - 420 um on M4
     - 2 x BUFx12f
     - 360
     - 95
   * - 420 um on M6
     - 2 x BUFx12f
     - 275
     - 95

We take the M4 hop, 263 ps from the launching flop's output to the far flop, for every port. An input of the slice
gets the top's clock to output, the hop and 40 ps of skew between the two clock trees, so 398 ps, and its budget is
40% of the period. An output gets the hop, the top's setup time (24 ps) and the same skew, so 327 ps, and its budget
is 35%. In scan shift each side gets 30% of the tester's cycle, as at the top. The slice's constraints and
``signoff/rto_slice.toml`` carry these budgets.

Checks
------

The synthesized slice is equivalent to its RTL (``make equiv-slice``, 6 s), and so is the placed slice with its
stitched chains, compared in function mode (``make equiv-slice-placed``). The early sign-off passes on both
synthesized netlists:

.. code-block:: text

   SIGNOFF PARTIAL rto_slice (not signed off): 4 passed; not applicable: placement; ...
   SIGNOFF PARTIAL rto_engine (not signed off): 4 passed; not applicable: placement; ...

The engine's early run has no slice view in its configuration yet, since the slice has only a slow view so far, so
the paths into and out of the slices were not judged there. With the slow view given for every corner in a copy of
the configuration, the engine's constraints passed every item but the derate on the slices, which took that single
view for a typical one.

Not checked here: the 40 ps setup slack at the SRAM pins, which needs placed wires, and the hop figures, which rest on
the kit's wire estimates rather than a routed spine.
