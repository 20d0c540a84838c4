Releases 1.0 to 1.3 laid out and signed off on their mended sources
===================================================================

The mends of the quantile walk, the record ports after a short ``bist_mode`` pulse and the order of a slot's sends
and ACKs (with the drain hold) went into the sources of releases 1.0 to 1.3 at 81fc6d9, but the layouts that had been
signed off were those of the sources without them (475b343, d3a35c1, 1ac9b8d and 4e8f613). We laid each release out
again in order, since each builds on the one before, and signed each off at both levels and flat.

Layouts
-------

All layouts were built in one empty build folder at 2126044, with eight router threads, two releases side by side,
and release 1.1's top again at a6969ea (below). The final DEFs of releases 1.0 and 1.3 and of release 1.1's slice
matched those of an earlier build of the same sources byte for byte.

- Release 1.0: new layouts of both levels (``make layout``). The mended slice grew to 23,241 cells in synthesis
  (20,468 before), and from the utilization alone its outline would have grown to 11,615 um2 against the goal of
  11,000 um2. The slice keeps the first layout's core (e3df963), so it places 58.1% of it.
- Release 1.1: the ECO stages of ``mk/eco.mk`` on release 1.0's mended databases. The first try stopped on a lone
  repeater at the die's south edge that no spare bin reached. Since 58c3f90 such a bin takes the nearest free bin that
  still reaches it, and the layouts whose every bin was served take the same groups as before.
- Release 1.2: the top laid out anew over release 1.1's slice (``make eco2-layout``, ``RELEASE=1.2``), keeping
  release 1.1's pins and outline, with 44 spare groups placed with the layout. The metal-only stage of 1ac9b8d names
  nets of release 1.1's old top, so it no longer applies.
- Release 1.3: new layouts of both levels (``make r13-all-layout``).
- Release 1.4 reads release 1.3's final layouts only in its ``frozen`` checks. Its own layouts came out byte for byte
  as run 36's (final DEFs ``fad68496``, ``3cdea2c7`` and drain ``4f75f56d``).

Flow figures at the final stage, setup at SS and hold at FF in ps:

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup
     - Hold
     - Final DEF (sha256, first 8)
   * - 1.0 slice
     - +41.3
     - +6.2
     - ``bb2a6e22``
   * - 1.0 top
     - +0.8
     - +13.0
     - ``cdd43dcb``
   * - 1.1 slice (ECO, 84 spares)
     - +41.3
     - +6.2
     - ``3cc5a582``
   * - 1.1 top (ECO, at a6969ea)
     - +10.2
     - +9.4
     - ``351c70a4``
   * - 1.2 top
     - +28.7
     - +14.3
     - ``04663048``
   * - 1.3 slice
     - +57.4
     - +12.9
     - ``903ad983``
   * - 1.3 top
     - +55.9
     - +12.7
     - ``e8deb208``

Benches at a release
--------------------

Sign-off counts only the design file's bench under the release bars, and the command takes twelve runs of a bench.
On the mended slice of release 1.0 the draw over all modules caught 23 of 30 with the nine locked runs, below the bar
of 26, because the walk's copy and the stamp compares are new logic that only the mend runs reach. We ran the
command's mutant check alone with candidate lists before choosing:

.. list-table::
   :header-rows: 1

   * - Configuration, design file's runs
     - All modules
     - Survivors that the second bench catches
   * - ``rto_slice``, nine locked runs
     - 23 of 30
     -
   * - ``rto_slice``, with ``quantile_walk``, ``histogram_edges``, ``ack_backlog_order``
     - 26 of 30
     - the send queue's key probe inverted (``ack_behind_held_send``)
   * - ``rto_engine``, the same twelve
     - 28 of 30
     -
   * - ``rto_slice-eco``, eleven locked runs and ``histogram_edges``
     - 25 of 30
     -
   * - ``rto_slice-eco``, eleven locked runs and ``quantile_walk``
     - 24 of 30
     -
   * - ``rto_slice-eco``, eleven locked runs and ``walk_and_edges``
     - 26 of 30
     -
   * - ``rto_slice-r13``, twelve locked runs
     - 23 of 30
     -

Release 1.1 has one free place, so its bench got ``walk_and_edges`` (``eco/mend/1.1/70-walk-and-edges-bench.patch``),
``quantile_walk`` and then ``histogram_edges`` from the core reset at its start. ``make bench-mends-1.1`` passes it,
and ``make bench-unmended-1.1`` sees it fail on the sources before the mends::

   ERROR cycle 5613: PATH_TIMEOUT of path 218 reads 80000010, but its histogram states since cycle 2661 give 80000c00
   release 1.1 before its mends, walk_and_edges: BENCH FAIL, as expected

Releases 1.2 and 1.3 have twelve locked runs, so the mend runs stay a second bench there.

Sign-off
--------

Each configuration ran with ``SIGNOFF_ARGS=--record`` on eight cores, one at a time (``rto_engine-eco`` twice,
below), and wrote its figures to ``runs/signoff.csv``. Flat timing (``make flat-timing``, ``-eco``, ``-eco2``,
``-r13``) and the own checks (``make signoff-own``, ``-eco``, ``-eco2``, ``-r13``) ran on the same layouts::

   SIGNOFF PASS rto_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rto_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS rto_slice-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rto_engine-eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS rto_engine-eco2: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS rto_slice-r13: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rto_engine-r13: 30 passed; not applicable: antenna, rebuilt, faults, record
   func SS setup +1.5 / +1.7 / +28.7 / +25.6 ps, func FF hold +14.5 / +9.4 / +14.4 / +12.7 ps (flat, 1.0 / 1.1 / 1.2 / 1.3)
   check-own: 8 passed, 0 failed (1.0); 10 passed, 0 failed (1.1); 10 passed, 0 failed (1.2); 10 passed, 0 failed (1.3)
   check-ir-split: PASS, VDD 0.37 + 0.58 = 0.94%; VSS 0.52 + 0.46 = 0.98% (1.2)
   port-skew: PASS, skew 39.8 ps, at most 50.0 ps (1.3, SS)

``rto_engine-eco`` first failed ``clocks``::

   fail slew/func/TT: 69.527 ps (at most 60), spare_22_DFF_0/CLK; 2 of 2790 pins over

Release 1.1's ECO clocks each spare flop through a BUFx2 beside the nearest flop of its leaf, and on the mended
top of release 1.0 the flop nearest spare group 22 stood 81 um away. The ECO now takes a BUFx4 for a spare more
than 40 um from that flop (a6969ea), which touched eleven groups and took the flow's setup at SS from +18.4 to
+10.2 ps. ``--only clocks,slack`` then passed, and the whole run below is on that layout.

Before (the layouts of record of 475b343, d3a35c1, 1ac9b8d and 4e8f613, from the record at 2126044) and after:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup at SS, before / after
     - Hold at FF, before / after
     - Power, before / after
     - Cells in synthesis, before / after
   * - ``rto_slice``
     - +48.0 ps / +52.0 ps
     - +14.1 ps / +7.1 ps
     - 20.35 mW / 21.46 mW
     - 20,468 / 23,241
   * - ``rto_engine``
     - +17.2 ps / +11.1 ps
     - +13.8 ps / +14.3 ps
     - 166.46 mW / 175.60 mW
     - 10,021 / 10,007
   * - ``rto_slice-eco``
     - +49.1 ps / +52.0 ps
     - +14.4 ps / +7.6 ps
     - 20.35 mW / 21.46 mW
     - 20,468 / 23,241
   * - ``rto_engine-eco``
     - +14.7 ps / +8.7 ps
     - +9.6 ps / +5.0 ps
     - 166.86 mW / 176.06 mW
     - 10,440 / 10,258
   * - ``rto_engine-eco2``
     - +13.1 ps / +25.8 ps
     - +9.6 ps / +13.7 ps
     - 166.86 mW / 175.86 mW
     - 10,438 / 10,342
   * - ``rto_slice-r13``
     - +29.6 ps / +65.4 ps
     - +13.1 ps / +9.6 ps
     - 16.31 mW / 16.53 mW
     - 19,076 / 21,346
   * - ``rto_engine-r13``
     - +32.2 ps / +29.7 ps
     - +5.8 ps / +12.2 ps
     - 134.69 mW / 136.55 mW
     - 10,335 / 10,418

Under the release bars, which count only the design file's bench, the draws of ``rto_slice``, ``rto_engine``,
``rto_slice-eco``, ``rto_engine-eco`` and ``rto_engine-eco2`` still pass (the mutants CSV names the run that caught
each mutant). ``rto_slice-r13`` catches 23 of 30 over all modules with its twelve locked runs, below the bar of
26. The runs of its second bench catch four more, the send queue's key probe inverted (``ack_behind_held_send``), the
walk's update term (``quantile_walk``), and the copy's load term and the histogram's forward select
(``histogram_edges``). The item stands in ``signoff/pending``.

Not run or open
---------------

- ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout.
- ``make handoff`` with ``HANDOFF_RELEASE`` 1.0, 1.1, 1.2 and 1.3 passed 12 of 12 each, in the same build, once the
  spare list took scan flop spares per level: release 1.2's new top holds groups with a scan flop, and its slice is
  release 1.1's, with plain flops, so the first run failed with ``spare-list: FAIL,
  build/pnr12/rto_engine/9_final.def: spare_0_SDFF_0 is of no kind in the spare mix``. The list's new option
  ``--scan-levels`` fails on the wrong level (that message again) and on an unknown one, and ``make
  handoff-selftest HANDOFF_RELEASE=1.3`` still fails every bad input.
- Release 1.4's whole sign-off on release 1.3's new layouts: only ``--only frozen`` ran, and passed at both levels.
- ``make prove-r13-units`` passes on the mended sources once its harnesses drive the ring's new input and compare
  the new outputs (7433ecf), and both bad copies fail. ``make prove-ack-queue-bound`` needs the ring's overrun check
  cut, since the order mend brings it into the proof's cone, and then did not finish in its 1,800 s; its bad copies
  did not fail within 23 minutes either, so the ACK queue bound on the mended engine is open. ``make
  prove-survivors`` passes.
- ``make bench-faults-eco`` and ``make bench-faults-eco2`` were not run on the mended sources.
- The floorplan check on release 1.2's new top was not run (its target needs a placed slice of the same release,
  and release 1.1's slice is an ECO). On release 1.0 it finds the slice at 0.581 of its core and 14 merge queue
  cells in the strips, and on release 1.3 the slice at 0.560; the three rows stand in ``signoff/pending``.
- Weaknesses of the mend runs, found when they were written: ``bist_pulse_drain`` catches the drain defect alone in
  1 of its 25 trials, ``bist_pulse_ports`` sets no lower bound on the sends it tracks, ``ack_behind_held_send``
  catches a missing distributor hold at lags of 1 and 2 cycles only, and ``ack_backlog_order`` passes on a copy
  without the distributor's hold.

Pictures: ``doc/images/rto_slice_routed.png``, ``rto_engine_routed.png``, ``rto_engine_eco_cells.png``,
``rto_engine_r12_routed.png``, ``rto_slice_r13_routed.png`` and ``rto_engine_r13_routed.png``.
