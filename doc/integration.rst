=================
Integration notes
=================

``rto_engine`` is a hard block of 528 x 210 um in ASAP7 that runs at 1.0 GHz on one core clock, with a 100 MHz APB
clock for its registers. It holds eight hardened ``rto_slice`` partitions in two rows on either side of an east-west
spine, 64 SRAM macros with memory BIST, and 52 scan chains. Records enter on the west edge and retransmit requests
leave on the east edge. Everything else (clocks, resets, APB, scan and BIST) sits on the south edge.

These notes are for the team that places the engine. Port behaviour and registers are specified in the interface
document (Imperatriz-RTO interface), and the reasons behind the numbers are in the specification. Figures of the
layout stand once, in `Layout figures`_, each with the run that made it.

Views
=====

``make handoff`` writes the hand-off of release 1.4 under ``build/handoff`` from its layouts at 1.2 GHz (`Release
1.4`_), and ``make handoff HANDOFF_RELEASE=1.3`` that of release 1.3 under ``build/handoff_1.3`` from its new
layouts of both levels (`Release 1.3`_). ``make handoff HANDOFF_RELEASE=1.2`` writes that of release 1.2 under
``build/handoff_1.2``, from
its top and the slice of release 1.1, ``HANDOFF_RELEASE=1.1`` that of release 1.1 under ``build/handoff_1.1``, and
``HANDOFF_RELEASE=1.0`` that of release 1.0 under ``build/handoff_1.0``. It depends on the layout targets, which are
digest-based, so an unchanged layout is not rebuilt. Nothing under ``build/handoff`` is committed, and every file is regenerated from the committed sources.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - View
     - File (per level, under ``rto_slice/`` and ``rto_engine/``)
     - Made from
   * - GDS
     - ``LEVEL.gds``
     - final DEF streamed with the kit's cell layouts; the engine's has the slice layout merged into its eight
       instances, which ``make handoff`` checks
   * - LEF abstract
     - ``LEVEL.lef``
     - final database, written at SS
   * - Liberty
     - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - final database with its SPEF, one corner a session, from the views constraints (every mode pin free), and
       each corner's leakage of the final layout with the workload power on record added as a comment
       (``make handoff-liberty-power``)
   * - Netlist
     - ``LEVEL.v``
     - final netlist with the stitched scan chains, without tap and fill cells
   * - SPEF
     - ``LEVEL.spef``
     - the final extraction (see below)
   * - SDC of each mode
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, ``LEVEL_bist.sdc``
     - the committed constraints of that mode as the timer reads them on the final layout, written out at SS
   * - Committed constraints
     - ``constraints/``
     - copies of the sources of the SDC above
   * - Port budgets
     - ``port_budgets.txt``; for the slice also ``rto_slice_budgets.MODE.sdc``
     - the committed constraints of each mode (`Slice port budgets`_)
   * - Macro map
     - ``macro_map.txt`` (engine only)
     - block placements of both final databases and the flag wiring of the RTL (`Memory test`_)
   * - Register map
     - ``register_map.txt`` (engine only)
     - the Registers table of the interface, each offset held to the release's RTL, without the rows marked
       (release 1.1) for release 1.0
   * - Chain map
     - ``chain_map.txt`` (engine only)
     - the stitched netlists of both levels (`Scan`_)
   * - Clock insertion delay
     - ``clock_insertion.txt``
     - the clock pins of every Liberty view (`Clocking`_)
   * - Testbench BIST log
     - ``bist_log.txt``
     - ``make bist-log``, held to the macro map
   * - Spare list
     - ``spare_list.txt`` (both levels)
     - each spare cell of both final layouts, free or in use with its output net, and each group's state, held to
       the list of spares that the release's ECO took into use

The flow extracts parasitics once, with the kit's single set of RC rules, so each level has one SPEF, which serves at
SS, TT and FF alike. The committed constraints source the sign-off's own helper to set each port budget against the
register nearest the mean clock arrival. The hand-off SDC of each mode is therefore the timer's own output, which
names that register and needs no helper.

``make handoff-selftest`` runs every generator on a bad input (a database without one macro, a stitched netlist with
one chain cut, constraints without a port group or without any, RTL with two fail flags swapped, a Liberty view
without its insertion delay, BIST logs without a clean run or with a macro named for the wrong flag, a GDS whose
slices were not merged or whose slice is not the release's own, slice netlists with a spare flop in use or a plain flop
that is no spare, RTL with one register moved, an interface without one register row, and the release 1.1 table
against the release 1.0 RTL), and each must fail and say why. The bad inputs stand in ``tests/cases/handoff``.

Edges and budgets
=================

Every budget counts from the mean clock arrival at the block's own port registers. In the block's own timing each
input is driven by a BUFx4 and each output loaded with 5 fF. ``build/handoff/rto_engine/port_budgets.txt`` lists the
same budgets by port group, as read from the constraints.

.. list-table::
   :header-rows: 1
   :widths: 12 36 52

   * - Edge
     - Ports
     - Budget outside the block (func and bist)
   * - West
     - ``send_*``, ``ack_*``
     - inputs arrive at most 450 ps after the clock edge, ``send_ready`` and ``ack_ready`` are needed at most 500 ps
       before the next edge
   * - East
     - ``rtx_*``
     - outputs are needed at most 500 ps before the next edge, ``rtx_ready`` arrives within 450 ps
   * - South
     - ``apb_*``
     - 4.5 ns in and out, on ``pclk``
   * - South
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, ``bist_done``, ``bist_pass``
     - 450 ps in and 500 ps out on ``clk`` (``scan_in[51]`` and ``scan_out[51]`` on ``pclk``); in scan shift every
       port has 3.0 ns of the 10 ns tester cycle
   * - South
     - ``clk``, ``pclk``, ``rst_n``, ``presetn``, ``bist_mode``, ``bist_start``
     - clocks, and asynchronous inputs that need only their minimum lengths (`Resets`_)

Signal pins are on M4 on the west and east edges and on M5 on the south edge. ``send_data[31:20]``,
``send_data[47:33]``, ``ack_data[47:20]`` and ``apb_enable`` have no load inside, so the Liberty views give them no
arcs, and ``rtx_data[47:44]`` are constant zero.

Slice port budgets
==================

Each slice port crosses one spine hop to or from a register in the top's strips. The source or capture register at
the top is a plain flip-flop, and the register at the slice end sits right behind the slice pin, so the slice is
given only the share of the cycle that lies inside its outline. The split, as the slice constraints derive it:

- The spine hop is up to 420 um on M4 (M6 for the expiry buses) with three BUFx12f repeaters, 263 ps at SS with 5%
  derates.
- An input budget is the top's clock-to-output (95 ps), the hop and 40 ps of skew between the top's tree and the
  slice's, 398 ps in all, given as 40% of the period.
- An output budget is the hop, the top's setup time (24 ps) and the same skew, 327 ps, given as 35%.
- In scan shift each side has 30% of the 10 ns cycle.

.. list-table:: Slice budgets by port group, outside the slice, counted from the mean clock arrival at its registers
   :header-rows: 1
   :widths: 40 10 10 20 20

   * - Group
     - Dir
     - Bits
     - func, bist (1.0 ns)
     - shift (10 ns)
   * - Send and ACK broadcasts with the time base (``send_*``, ``ack_*``, ``time_now``)
     - in
     - 109
     - 400 ps (40%)
     - 3,000 ps (30%)
   * - Credits back to the distributor (``send_credit``, ``ack_credit``)
     - out
     - 2
     - 350 ps (35%)
     - 3,000 ps (30%)
   * - Expiries towards the merge (``expiry_*``)
     - out
     - 42
     - 350 ps (35%)
     - 3,000 ps (30%)
   * - Expiry credit (``expiry_credit``)
     - in
     - 1
     - 400 ps (40%)
     - 3,000 ps (30%)
   * - Configuration (``cfg_*``, ``hist_clear``, ``halve_tick``)
     - in
     - 69
     - 400 ps (40%)
     - 3,000 ps (30%)
   * - Timeout lookup and events (``path_timeout``, ``path_learned``, ``event_*``)
     - out
     - 37
     - 350 ps (35%)
     - 3,000 ps (30%)
   * - Reset, memory test and scan in (``rst_n``, ``bist_mode``, ``bist_start``, ``test_mode``, ``scan_en``, ``scan_in``)
     - in
     - 17
     - 400 ps (40%)
     - 3,000 ps (30%)
   * - Status, memory test and scan out (``slice_ready``, ``slice_drained``, ``bist_done``, ``bist_fail``,
       ``scan_out``)
     - out
     - 23
     - 350 ps (35%)
     - 3,000 ps (30%)

Every hold-side (minimum) budget is 0 ps. The table is generated as ``build/handoff/rto_slice/port_budgets.txt`` from
the slice constraints, which the sign-off holds to the slice's port limits (40% in and 35% out in func and bist, 30% in
shift). The same budgets stand as SDC in ``rto_slice_budgets.MODE.sdc``, one file a mode, against the slice clock.
Their delays count from the mean clock arrival at the slice's registers, so a tool that times them against the slice
clock pin must add the slice's insertion delay (`Clocking`_). The measured margin of the hops on the current layout is
in `Layout figures`_.

Clocking
========

``clk`` enters at the middle of the south edge. One tree from that pin clocks the eight slice clock pins and every
register of the top, and it allows for the slices' own insertion delay, so a slice's registers and the top registers
that talk to them are clocked together (``make check-port-skew`` holds them within 50 ps at SS and 30 ps at FF). The
integrating tree must balance the engine's insertion delay from the ``clk`` pin to its registers. The Liberty views carry it as the clock pin's
minimum and maximum clock tree path, and the clock-to-output arcs include it. ``make handoff`` reads it from each view
into ``clock_insertion.txt``, and the current values are in `Layout figures`_.

``pclk`` is the APB clock, 100 MHz and asynchronous to ``clk``. It reaches only the APB slave in the south strip. The
two clocks meet only at two-flop synchronizers and at held data qualified by them, so the integration needs no timing
relation between them. In scan shift the tester runs both clocks at 100 MHz.

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Input
     - Minimum length
     - Effect
   * - ``rst_n``
     - low for 16 ``clk`` cycles
     - resets the core domain; ``send_ready`` and ``ack_ready`` stay low until about 80 cycles after release, while
       the histograms are cleared
   * - ``presetn``
     - low for 4 ``pclk`` cycles
     - returns the APB side to idle; the core domain and the record ports are not affected
   * - ``bist_start``
     - high for 3 ``clk`` cycles
     - starts a BIST run on its synchronized rising edge while ``bist_mode`` is high

``rst_n``, ``presetn``, ``bist_mode`` and ``bist_start`` are asynchronous and synchronized inside. Each reset can be asserted alone, and
its effect on the other domain is given in the interface document (Resets). With ``test_mode`` high the reset
synchronizers of the logic are bypassed, while ``send_ready`` and ``ack_ready`` keep the synchronized core reset, and
the tester drives ``rst_n`` and ``presetn`` as data in step with the clocks.

Memory test
===========

Every macro has a collar and a March sequencer in its slice, which the top's controller starts in all eight slices
together. One run covers all 64 macros with March C- over solid and checkerboard backgrounds and one element with
alternating write masks. The procedure over APB:

#. Raise ``bist_mode`` and wait until STATUS (0x008) shows BIST_MODE (bit 1). The record ports close, and records
   already accepted are applied.
#. Write 1 to BIST_CTRL.START (0x060, bit 0), or raise ``bist_start``. The write ends with ``apb_slverr`` while
   BIST_MODE is low. The controller starts the sequencers once every slice is drained.
#. Poll BIST_STATUS (0x064) until DONE (bit 0) is set, or wait for ``bist_done``. PASS (bit 1) and ``bist_pass`` are
   high when no macro failed. The run takes 3,200 cycles or fewer, against the specification's bound of 10,000 (the
   measured count is in `Layout figures`_).
#. Read BIST_FAIL_LO (0x068) and BIST_FAIL_HI (0x06C). Each bit flags one macro.
#. Lower ``bist_mode``. The slices clear every entry and zero the histograms, because the test left March data in
   both memories, and the record ports open about 80 cycles later (STATUS.READY, bit 0).

Macro m of slice i has its fail flag at bit 8i + m of the 64 flags, so slices 0 to 3 are in BIST_FAIL_LO and
slices 4 to 7 in BIST_FAIL_HI at bit 8(i - 4) + m.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - m
     - Macro
     - Instance below ``u_slice_i``
   * - 0 to 3
     - ``fakeregfile_128x64``, ring bank m
     - ``g_ring_bank[m].u_collar.g_ring_macro.u_sram.u_regfile``
   * - 4 to 7
     - ``fakeregfile_64x64``, histogram bank m - 4
     - ``g_hist_bank[m-4].u_collar.g_histogram_macro.u_sram.u_regfile``

``build/handoff/macro_map.txt`` lists each of the 64 macros with its flag bit, register and register bit, slice,
instance path, master, lower-left corner in engine coordinates and orientation. The generator takes the placements
from both final databases, combining each slice's place and orientation in the engine with the macro's place in the
slice, and traces the flag bits through the RTL (collar to slice flag, slice flag to the landed flags, controller and
register file). It fails unless the RTL gives exactly the interface's rule above. ``make handoff`` also holds the
testbench BIST log to the map: each fault run must flag exactly the bit of the macro that it names.

Inside a slice the macros stand in one row along the edge away from the spine, ring banks west and histogram banks
east, in back-to-back pairs. The macros of the bottom row therefore lie along the engine's south edge, and those of
the mirrored top row along its north edge.

Scan
====

Shift with ``test_mode`` and ``scan_en`` high at 100 MHz on both clocks, and capture with ``scan_en`` low. There are
52 chains, stitched in placement order after global placement.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Chain k
     - Path
     - Clock
   * - 0 to 47
     - ``scan_in[k]``, segment k mod 12 of ``u_slice_(k/12)``, the same segment of ``u_slice_(k/12+4)``,
       ``scan_out[k]``
     - ``clk``
   * - 48 to 50
     - the top's ``clk`` flip-flops (west, middle and east)
     - ``clk``
   * - 51
     - the top's ``pclk`` flip-flops
     - ``pclk``

ASAP7's scan flip-flop has only an inverting output, so a chain inverts at each flop, and the repeaters on a chain
can add inverters. ``build/handoff/chain_map.txt`` gives each chain's pins, clock, the slices and segments that it
passes with their lengths, its first and last flop, the inversions from ``scan_in`` to ``scan_out`` and the resulting
polarity. It is traced in the stitched netlists of both levels, fails on a cut, fork or loop, on a chain that mixes
clocks and on a scan flop left off every chain, and ``make handoff`` holds its count and lengths to those of the scan
shift simulation (``make check-scan``).

Spare cells
===========

Every standard cell of both levels has a complete spare group within 50 um (``make check-spares``), so many fixes can
be made in the metal and via layers alone. A group holds two NAND2, two NOR2, two inverters, a buffer, an AOI21, an
OAI21, an AO22, an XOR2, a flip-flop and a high and a low tie cell, all in the RVT flavor at drive 1 or 2. Inputs are
tied to the group's low tie cell and outputs are open. The cells are named ``spare_G_KIND_N``. A slice has 6 groups
and the top 37.

A group can add or invert a few terms of a decode, make a 2-input multiplexer (the AO22 with an inverter on the
select), add a parity or compare bit, a repeater or a hold delay, a constant, or one more register bit: the spare
flip-flop already has a clock from an ungated leaf (at the top through a clock buffer of its own) and has only an
inverting output. Metal alone cannot give a fix wider than one group near one place, a cell that the mix lacks (more
drive, a clock gate, a faster flavor), a synchronizer of two flops, a register on a scan chain or with a reset, a new
slice port, or a change inside a macro. The spares are slow, weak cells, so they seldom help a tight setup path.

Release 1.1
===========

Release 1.1 brings two read-only registers into the register map, RTX_HELD at 0x04C and RTX_AGE_MAX at 0x058
(Imperatriz-RTO interface, Registers), and spare cells at both levels. It changes no port, no pin and no outline,
and the LEF abstracts of both levels are the same as those of release 1.0. Record traffic, its throughput and both
latency bounds are unchanged. The change was made as an ECO on the routed databases of release 1.0 with every placed
cell left where it stands (run record of the release 1.1 ECO). The new flip-flops lengthen the top's ``clk`` chains
48 to 50, and the chain map lists the spare flip-flops apart from the chains.

Release 1.2
===========

Release 1.2 refuses a read of PATH_TIMEOUT that the core serves while STATUS.READY is 0 (Imperatriz-RTO interface,
Modes and memory test). A driver that polls PATH_TIMEOUT during or right after BIST gets ``apb_slverr`` and should
read STATUS and try again once READY is 1. A BIST start must come at least 100 core cycles after ``rst_n``,
``bist_mode`` and ``bist_done`` rise. Ports, pins, outline, record traffic and both latency bounds are those of
release 1.1, and the LEF abstracts are unchanged.

The top is laid out anew from the mended sources of release 1.2 over release 1.1's slice, within release 1.1's
pins and outline (sign-off check ``frozen`` of ``rto_engine-eco2``: 0 changes), so every view of the top is new
while the slice's views are release 1.1's. Its 44 spare groups are placed with the layout, each with the full mix,
and every standard cell has one within 43.5 um. ``spare_list.txt`` in the hand-off lists the spares.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Top setup at SS / hold at FF (sign-off of ``rto_engine-eco`` and ``rto_engine-eco2``)
     - +8.7 / +5.0 ps
     - +25.8 / +13.7 ps
   * - Flat over both levels, every mode (``make flat-timing-eco``, ``make flat-timing-eco2``)
     - +1.7 / +9.4 ps
     - +28.7 / +14.4 ps
   * - Power on the workload (figure power_mw)
     - 176.1 mW
     - 175.9 mW

What stays open: the interface forbids a BIST start sooner than 100 core cycles after ``rst_n``, ``bist_mode`` or
``bist_done`` rises, since such a start with a fall of ``bist_mode`` during the run leaves March data in the
histograms and the fix would be in the slice. The rest of the list below is unchanged.

Release 1.3
===========

Release 1.3 draws less power for the same function, and both levels are new layouts. Ports, pins, outlines, port
budgets, the register map and the interface are those of release 1.2, so the engine takes release 1.2's place
unchanged, and the LEF abstracts keep their pins and outline (sign-off check ``frozen`` of ``rto_slice-r13`` and
``rto_engine-r13``: 0 changes). Everything behind the pins is new: cells, clock tree, wiring, timing views, netlists,
SPEF, spare groups and scan chain lengths. Take every view of release 1.3 from ``build/handoff_1.3`` in place of release
1.2's. Its sign-off stands in the README (Sign-off status).

What changes for the chip:

- Power on the workload falls from 175.9 mW to 136.5 mW, with 8 x 16.5 mW in the slices (figure power_mw of
  ``rto_engine-r13`` and ``rto_slice-r13`` in ``runs/signoff.csv``). Most registers sit behind clock gates, so power
  follows record traffic more closely than before.
- The static drop of a slice is 0.47% VDD and 0.67% VSS (release 1.2: 0.40% and 0.50%), and the top's 0.63% and
  0.47% (0.71% and 0.49%), 1.10% and 1.14% together (sign-off of both configurations, added up by ``make
  check-ir-split``).
- The engine's ``clk`` insertion delay, min to max at 20 ps input slew, is 330.7 to 401.1 ps at SS, 252.6 to 307.8
  ps at TT and 209.1 to 255.7 ps at FF (release 1.2: 257.3 to 339.9 ps at SS), because a slice's registers now sit
  behind gates (160.3 to 205.8 ps at SS inside a slice, against 106.5 to 134.2 ps) and the top's tree follows them
  (``clock_insertion.txt``, ``make handoff``). The top's port registers and the slice registers they talk to lie
  within 38.4 ps of each other at SS and 25.5 ps at FF (``make check-port-skew``, bounds of 50 and 30 ps).
- The clock gates take ``scan_en`` as their test enable, so shift clocks every flop. ``scan_en`` must stay low in
  function and memory test modes, as before.
- The scan chains keep their pins, count and clocks, and their lengths change. Each spare group's flip-flop is a scan
  flip-flop on a chain, so a fix that uses one gets a register that scan reaches. A slice has 8 spare groups and the
  top 47, all complete (worst distance 45.3 um), and no spare is in use (``spare_list.txt``). The chains hold 38,339
  flops, 86 to 903 a chain, 111 of them spare flops (``chain_map.txt``).
- The Liberty views carry each corner's leakage, and the workload power as a comment.

Release 1.4
===========

Release 1.4 is the 1.2 GHz grade of release 1.3: ``clk`` at 833 ps in function and memory test modes, and new layouts
of both levels. Ports, pins, outlines, the register map and the record port budgets in picoseconds are those of
release 1.3 (450 ps outside a west input, 500 ps outside an east output, 4.5 ns on APB), so the chip's wiring to the
frozen pins does not change (sign-off check ``frozen`` of ``rto_slice-r14`` and ``rto_engine-r14``: 0 changes). Its
function is that of release 1.3 (Imperatriz-RTO interface). Its layout of record, run 36, gives SIGNOFF PASS at both
levels and meets 833 ps flat in every mode at SS and FF. The release bars, which do not count the runs of release 1.4's
own testbench, have not been applied to it (README, Release 1.4).

What changes for the chip:

- The timing views are those of 1.2 GHz: the slice's and the engine's Liberty come from the 833 ps constraints. A
  slice's input budget is 48% of the cycle and its output budget 40% (400 and 333 ps outside the slice), the same
  picoseconds as at 1.0 GHz (specification, Timing budget of a spine hop).
- Power on the workload at 1.2 GHz is 164.89 mW, 8 x 19.88 mW in the slices and 5.84 mW in the top's own cells, within
  the 166.9 mW that the chip carries for release 1.2 (figure power_mw of ``rto_engine-r14`` and ``rto_slice-r14`` in
  ``runs/signoff.csv``). The macros count 2.4 mW per 128x64 and 1.44 mW per 64x64 macro, 15.36 mW per slice
  (estimates scaled with the clock).
- The static drop is 0.45% VDD and 0.86% VSS in a slice and 0.74% and 0.46% in the top, 1.19% and 1.32% together
  (``make check-ir-split`` on both sign-off runs).
- A slice's registers are clocked 419 to 455 ps after the engine's ``clk`` pin at SS and 224 to 244 ps at FF, the
  slice's own insertion delay being 242 to 273 ps at SS and 124 to 141 ps at FF by its input slew (the slice's
  timing views). The top's port registers and the slice registers they talk to lie within 32.0 ps of each other at
  SS and 29.6 ps at FF (``make check-port-skew``, bounds of 40 and 30 ps).
- The SRAM pin paths keep 122.8 ps of setup at 833 ps (an estimate on the macros' typical-only views).
- Scan chains hold at most 906 flops (52 chains, 43,002 flops), and a BIST run takes 2,966 core cycles, as in release
  1.3. A slice has 7 complete spare groups. The top has 51, one of them in use for the hold of the slices in test
  mode (seven of its cells, ``spare_list.txt``), and the other 50 reach every cell within 44.7 um.
- The slice budgets its scan ports as spine hops, 48% of the cycle in and 40% out. A chip that wires the scan pins
  through the top's feedthroughs, as this top does, should read their paths from the top's timing: at the top alone
  the worst of them, ``scan_in[2]`` into ``u_slice_0``, keeps 2.7 ps of setup.
- The top meets setup at SS by 2.7 ps and hold at FF by 5.2 ps at sign-off with the record budgets, and flat, where
  the slices' registers take part in the budgets' reference, meets setup by 10.4 ps and hold by 5.7 ps (``make
  flat-timing-r14``). The top's
  ports were repaired with 24 ps over the output budgets and 8 ps of input hold margin, which the views do not carry.
  25 scan input feedthroughs cross a slice with one repeater at each end, and 103 delay cells stand ahead of the
  clock pins of the top's port capture registers.

Power
=====

The block has one supply pair, VDD and VSS, with its pins on M9. The top's grid is an M8/M9 mesh that drops onto the
top's own rows and onto small M5 pin shapes of each slice, where the slice's own grid (M1 and M2 rails with M5
straps) takes over. The specification shares the static IR limit of 3% per rail between the levels, because their
drops add: 1% inside a slice and 2% in the top's mesh. Power on the sustained workload and the measured drops are in
`Layout figures`_. The macro power in both is the specification's estimate of 2.0 mW per 128x64 and 1.2 mW per 64x64
macro at 1.0 GHz, 12.8 mW per slice.

Known limits
============

- Up to release 1.2 the spare flip-flops are not on a scan chain, so a fix that uses one adds a register that scan
  does not reach. In release 1.3 they are.
- ``rst_n`` must stay low for its 16 cycles and be free of glitches, and ``test_mode`` must not change while the core
  runs. A core reset of one or two cycles reaches the record distributor two cycles before the slices, so credits
  returned in between are counted twice and a slice's ACK queue can overflow (``make prove-ack-queue-bound`` holds the
  bound only under these rules).
- The register map holds names and offsets to the RTL, but not access, reset values or field widths.
- The macros have typical-only timing views, taken with a 10% derate at every corner, so every figure that passes
  through a macro is an estimate.
- The SDC of each mode names registers of the current layout as the reference of its port budgets, and the register
  is chosen at SS. Both change with the re-layout.
- The chain map's polarity comes from the netlist trace alone. The scan shift simulation confirms each chain's length
  and integrity, but prints no polarity.

What the views leave out
========================

- The macros' layouts in the kit are empty stubs, so the GDS holds no geometry inside the 64 macro outlines.
- The Liberty views are one timing model for all three modes, written with every mode pin free, so case analysis at
  the top prunes no arc inside them. They carry the level's leakage of each corner, taken by the timer on the final
  layout without a workload, so it rests on the timer's default state of each cell, and no internal power, noise or
  crosstalk data. The workload power stands only as a comment.
- The engine's LEF obstructs M1 to M9 over the whole outline, so nothing can be routed over the block.
- One SPEF serves every corner, since the kit has one set of RC rules.

Layout figures
==============

These figures belong to the final layouts of release 1.1, the ECO layouts of both levels on release 1.0's mended
layouts. Each names the run or the
make target that produced it; ``make handoff HANDOFF_RELEASE=1.0`` gives release 1.0's views, whose figures stand in
the README's section on release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Value
     - Source
   * - Engine and slice outlines
     - 528.066 x 210.330 um, 116.532 x 92.070 um
     - LEF abstracts (``make handoff``)
   * - ``clk`` insertion delay of the engine, min to max, at 20 ps input slew
     - SS 232.3 to 314.0 ps, TT 181.9 to 245.8 ps, FF 154.7 to 210.8 ps
     - ``clock_insertion.txt`` (``make handoff``)
   * - ``pclk`` insertion delay of the engine, same conditions
     - SS 51.0 to 69.7 ps, TT 39.4 to 56.4 ps, FF 32.8 to 49.0 ps
     - ``clock_insertion.txt`` (``make handoff``)
   * - ``clk`` insertion delay of a slice, same conditions
     - SS 122.0 to 142.8 ps, TT 92.1 to 110.8 ps, FF 75.2 to 93.7 ps
     - ``clock_insertion.txt`` (``make handoff``)
   * - Worst slack over both levels, every mode
     - +1.7 ps setup at SS, +9.4 ps hold at FF (estimate, typical-only macro views)
     - ``make flat-timing-eco``
   * - Worst setup slack of the spine hops at SS
     - top to slice +203.0 ps, slice to top +180.8 ps
     - ``make flat-timing`` on the 1.0 layouts
   * - Skew between the top's port registers and the slice registers they talk to
     - 23.8 ps at SS, 10.8 ps at FF
     - ``make check-port-skew`` in ``make signoff-own-eco``
   * - Scan chains
     - 52 chains, 42,895 flops; 418 or 419 a segment, two segments a chain through the slices, at most 927 in the
       top's ``clk`` chains, 86 in the ``pclk`` chain; 87 spare flops apart from the chains
     - ``chain_map.txt`` (``make handoff``), matched by ``make check-scan``
   * - One BIST run over all 64 macros
     - 2,966 cycles, clean on every macro
     - bench run ``bist`` (figure bench_bist_cycles of both sign-off runs in ``runs/signoff.csv``; ``bist_log.txt``)
   * - Power on the sustained workload (run ``workload``, func, TT)
     - 176.1 mW, of which 8 x 21.46 mW in the slices (estimate, macro power as specified)
     - figure power_mw of the engine and slice sign-off runs in ``runs/signoff.csv``
   * - Static IR drop, VDD and VSS
     - slice 0.37% and 0.52%, top 0.78% and 0.53%, together 1.15% and 1.04%
     - slice and engine sign-off runs, added up by ``make check-ir-split``
