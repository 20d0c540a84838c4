Slice placement: collar registers in their channels
===================================================

The first placement of the synthesized slice (20,549 cells, 4,466 flops, 8 macros) met timing on the placement
estimate, but the global route estimate missed by 211 ps. The slice was 115.1 x 91.0 um (core 115.1 x 89.6 um) at
53.3% utilization, with the macros in back-to-back pairs along the south edge and 12.0 um channels between the pairs.

Cause
-----

Every miss on the global routes was a net between two macro channels near the bottom of the core. The worst one runs
from the March sequencer to the fail flag of ring bank 1:

.. code-block:: text

   Startpoint: u_mbist_seq.expected_pair_d[1]$_DFF_P_
   Endpoint: g_ring_bank[1].u_collar.fail$_SDFF_PP0_
        1   24.7  232.0  124.1 1037.6 v _35836_/Y (OR3x1_ASAP7_75t_L)
        1    0.9   23.0  101.3 1138.9 v _35837_/Y (AO32x1_ASAP7_75t_L)
                                 -211.0   slack (VIOLATED)

The compare tree of bank 1 sat at the foot of channel 0, next to the macro's read data pins, while the placer had put
the collar's fail flag at the foot of channel 1. The two cells are 25 um apart, and the placement estimate gave the
net 4.5 fF. The macros block M1 to M4, so the global route went up one channel, over the macro pair on M5 and down the
next, and the net took 24.4 fF. The ring manager's read key to compare entry (-75 ps) and the head scanner's fetch key
to decide epoch (-40 ps) had the same detour.

Fix
---

Each macro's collar registers now form a group whose region is the channel that the macro's pins face, from the core
edge to the macro top. The placer then keeps the compare logic of a collar with its fail flag, and no net crosses
between the foot of two channels.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS placement (ps)
     - WNS global routes (ps)
     - TNS global routes (ps)
     - Overflowed edges
   * - Collar registers free
     - 0.0
     - -211.0
     - -722.4
     - 29
   * - Collar registers in their channels
     - 0.0
     - 0.0 (worst +41.4)
     - 0.0
     - 6

Both runs are at SS with 5% derates and 30 ps of setup uncertainty, ideal clocks, in the func mode constraints.
Routing usage is 29.9% over M2 to M5 (M4 38.4%). SLVT cells are 599 of 22,051 (2.7%). The scan stitch cut the
4,466 flops into 12 segments of 372 or 373, so a chain through two facing slices holds at most 746 flops.

A later netlist of the same RTL (20,476 cells, 4,435 flops) gives a slice of 115.5 x 91.0 um with 12.15 um
channels, a worst slack of +58.7 ps on the placement estimate and +58.6 ps on the global routes, 6 overflowed edges,
5.0% SLVT cells and chains of at most 740 flops.

Not checked
-----------

Hold, the clock tree, the other corners and the shift and bist modes were not looked at. The macro timing rests on the
typical-only views with a 10% derate, so the SRAM pin figures are estimates.
