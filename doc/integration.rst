=================
Integration notes
=================

This note is for the team that places ``rto_engine`` in the NIC. It lists what the block needs at its edges, the
views that the build hands over, and the maps of macros and scan chains. Port behaviour is in the interface document
(Imperatriz-RTO interface); the reasons behind the numbers are in the specification.

Edges and timing
================

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Budget outside the block
   * - West
     - ``send_*``, ``ack_*``
     - inputs arrive at most 450 ps after the clock edge
   * - East
     - ``rtx_*``
     - outputs are needed at most 500 ps before the next edge; ``rtx_ready`` arrives within 450 ps
   * - South
     - ``apb_*``, ``pclk``, ``presetn``
     - 4.5 ns in and out, on ``pclk``
   * - South
     - ``clk``, ``rst_n``, ``test_mode``, ``scan_*``, ``bist_*``
     - ``clk`` enters at the middle of the south edge; scan ports take 3.0 ns in shift

All budgets count from the mean clock arrival at the block's port registers. Each port is driven by a BUFx4 and
loaded with 5 fF in the block's own timing. ``rst_n``, ``presetn``, ``bist_mode`` and ``bist_start`` are asynchronous
and synchronized inside, so they need no timing beyond their minimum lengths (``rst_n`` 16 ``clk`` cycles,
``presetn`` 4 ``pclk`` cycles, ``bist_start`` high for at least 3 ``clk`` cycles).

Slice port budgets
==================

Each slice port crosses one spine hop to or from a register in the top's strips. The hop was timed at up to 420 um
with three BUFx12f repeaters at 263 ps (SS, 5% derates). The slice's own constraints give it the rest of the cycle.

.. list-table::
   :header-rows: 1

   * - Mode
     - Input delay (of the period)
     - Output delay (of the period)
   * - func, bist (1.0 ns)
     - 40%: top clock-to-output 95 ps, hop 263 ps, 40 ps of skew between the trees
     - 35%: hop 263 ps, top setup 24 ps, 40 ps of skew
   * - shift (10 ns)
     - 30%
     - 30%

Hand-off views
==============

``make handoff`` collects the views of both levels under ``build/handoff/``: GDS, LEF abstract, Liberty for the SS,
TT and FF corners (each written in a session of its own), the final netlist with stitched chains, SPEF per corner,
and the SDC of each mode. Generated views are not committed; they are rebuilt from the committed sources. Timing
views of the macros are typical only, so every figure that passes through a macro is an estimate.

Memories and BIST flags
=======================

Each slice holds eight macros. Macro m of slice i has its fail flag at bit 8i + m of the 64 flags (BIST_FAIL_LO for
slices 0 to 3, BIST_FAIL_HI for slices 4 to 7).

.. list-table::
   :header-rows: 1

   * - m
     - Macro
     - Instance below ``u_slice_i``
   * - 0 to 3
     - ``fakeregfile_128x64``, ring bank m
     - ``g_ring_bank[m].u_collar.g_ring_macro.u_sram.u_regfile``
   * - 4 to 7
     - ``fakeregfile_64x64``, histogram bank m - 4
     - ``g_hist_bank[m-4].u_collar.g_histogram_macro.u_sram.u_regfile``

Inside a slice the macros stand in one row along the edge away from the spine, ring banks west and histogram banks
east, in back-to-back pairs so that each channel between macros is faced by two pin edges.

Scan chains
===========

.. list-table::
   :header-rows: 1

   * - Chain k
     - Path
     - Flops
   * - 0 to 47
     - ``scan_in[k]``, segment k mod 12 of ``u_slice_(k/12)``, the same segment of ``u_slice_(k/12+4)``, ``scan_out[k]``
     - 740 (two segments of 369 or 370)
   * - 48 to 50
     - the top's ``clk`` flip-flops, west, middle and east
     - 851 to 852
   * - 51
     - the top's ``pclk`` flip-flops
     - 86

Shift with ``test_mode`` and ``scan_en`` high at 100 MHz on both clocks. ASAP7's scan flip-flop has only an inverting
output, so a chain inverts at each flop; ``make check-scan`` flushes every chain of the placed netlists and reports
each chain's length and polarity.

Power
=====

The block has one supply pair, VDD and VSS, fed from the M8/M9 mesh. The static IR limit of 3% per rail is shared:
1% inside each slice and 2% in the top's mesh. Macro power is taken as 2.0 mW per 128x64 and 1.2 mW per 64x64 macro
at 1.0 GHz (estimates).
