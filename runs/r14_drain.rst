Release 1.4: the hold of the slices in test mode, and the top's last misses, by ECO on run 34
=========================================================================================

Release 1.4's layout of record (run 34, ``runs/r14_mends.rst``) left the design review's D1 open: after a 1-cycle
``bist_mode`` pulse a send that the distributor still held for a credit reached its slice after the clear and was
tracked. It also missed setup at the top alone by 3.7 ps on the ``scan_in[26]`` feedthrough and the port skew bound at
FF by 1.3 ps, and the locked bench's run ``path_timeout`` failed at 0.832 ns, which kept bench, coverage, gate-level
simulation and both mutant draws open at both levels. This record gives the runs that closed them. Run 36 is the
layout of record: run 34's slice as it was, and run 34's top with three ECO stages on its final database.

The mend of D1
--------------

``eco/1.4/60-bist-drain-rtl.patch`` keeps ``slice_bist_mode`` high after ``bist_mode`` falls while
``bist_mode_recent`` is set and then until the memory test controller's registered drained flags (``drained_q``, each
slice drained and the distributor holding nothing for it) are all set, and INIT_BUSY reads the synchronized
``bist_mode``. The controller's flags are two cycles late, and the three cycles of ``bist_mode_recent`` cover that lag
and the last records taken before the ports close, which the distributor's ``slice_idle`` sees one cycle after it
takes them. The design review's earlier trial (run 35) read the drained flags unregistered and without the history,
and the top laid out anew with it missed setup by 12.0 ps.

On the mended sources (0.832 ns, four-state simulator, seed 1) ``bist_pulse_drain`` passes (``0 of 25 trials left an
entry behind the reopen``), as does every run of the locked list and the other runs of release 1.4.
``make bench-r14-unmended`` fails it on the sources without the patch (``bist_pulse_drain without
60-bist-drain-rtl: BENCH FAIL, as expected``), and the copy without the record ports' mend leaves this patch out too,
since it reads that mend's ``bist_mode_recent``.

The locked bench
----------------

The locked copies of ``eco/1.2/60-path-timeout-bench.patch`` and ``70-bench-notes.patch`` changed: in the short-pulse
pairs of ``path_timeout`` the PATH_TIMEOUT read waits for the STATUS read's phase of ``clk``. With them the run
passes at 0.832 ns and 1.0 ns on release 1.4's sources. Copying them showed that a release's patched sources were not
rebuilt when an earlier release's patches changed, since their marker file was empty; from b890ae5 the marker holds
the digest of every patched file.

Sign-off's mutant draws then ran for the first time on release 1.4. With the locked runs alone the slice's draw over
all modules caught 23 of 30 (76.7%, bar 85%). The configurations take release 1.4's own runs as a second bench of the
same top (557f1da), which caught two more, in the walk's copy and the send queue's probe (25 of 30). Two of the
survivors got a better test, run ``histogram_edges`` (``eco/1.4/65-histogram-edges-bench.patch``): a path that holds
bucket 24 or 25 alone (HIST_SHIFT 0, a sample of 3,500 or 5,000 cycles) must learn that bucket's edge, and four
samples on one bucket in back-to-back cycles must all count (MIN_SAMPLES 4). It fails on a copy whose walk copy takes
lane 0 of word 6 in every cycle (``PATH_TIMEOUT of path 24 reads 8000c000, expected a learned 4096``) and on a copy
that never forwards a sample's count to the next sample of its bucket (``... reads 00007530, expected a learned
768``), where ``hazards`` passes. With it the slice's draw catches 27 of 30 (90%). Its survivors are the read enables
of a histogram and a ring macro stuck at 1 (extra reads that nothing uses, which the command's analysis left
undecided) and the March sequencer's read term in step 2; the control draw passes. The engine's draws pass with the
locked runs alone; its draw included the ring's term for a send written between an ACK's read and its compare
(``compare_write_hit`` stuck at 0), which the command proved equivalent. At a release the second bench does not count.

The ECO stages on the top
-------------------------

The layout stages read the sources without the D1 patch (``build/r14/layout_src``), whose synthesis is byte for byte
run 34's, and three scripted stages follow the top's final stage (``mk/r14.mk``); sign-off's reference netlist is
synthesized from every source.

.. image:: ../doc/images/rto_engine_r14_drain_change.png
   :width: 360

1. The hold, in metal (``flow/r14_drain_rto_engine.tcl``): seven cells of spare group 44, 22 um north of the port
   state's registers, build the new next state of ``slice_bist_mode`` as the NOR2 of the hold term's inverse and the
   reset's inverse, the old next state's form; init_busy's AO21 takes ``!bist_mode_sync`` at A1. The D pin is cut
   from the old next state, which ``bist_mode_recent[0]`` and the controller keep, and 15 nets are routed again on
   M2 to M6 with every other net held (0 violations). The other groups still reach every cell within 44.7 um. The
   first version of the stage left out the second inverter, and sign-off's equivalence check found
   ``slice_bist_mode``'s next state different from the reference (1 of 2,786 registers); with it the check passes.
   The new next state meets with 66.8 ps of hold, and ``slice_bist_mode``'s paths to the slices lost 40 ps of setup
   slack (175 to 135 ps).
2. The feedthrough (``flow/r14_feed_rto_engine.tcl``): the first repeater of ``scan_in[26]`` stood 68 um from its
   pin, in the channel west of ``u_slice_2``, and the input port drove 9.5 fF of wire (17.5 ps at SS). It moves to
   the site of the row nearest 3 um above the die's edge in the pin's column, with the fill taken out and placed
   again (the routed layout's legalizer took the cell back to its old site), and its two nets are routed with every
   other net held. From M2 up the 48 um run to the climb over the slice took M2 and the path missed by 3.2 ps in the
   flow; from M4 up it met by 8.7 ps, which sign-off read as 0.4 ps; from M5 up it meets by 21.0 ps.
3. The clock leaf: ``u_merge.queue_count[0][2]``, a port register that talks to ``u_slice_0``, hangs 36 um from its
   leaf buffer and clocked 254.5 ps at FF, 31.3 ps after the slice registers. Routing the leaf net again from M5 up
   alone made it 0.6 ps later; the leaf buffer as a BUFx12f in the BUFx8's place, in the same stage, brings the
   register to 250.2 ps. ``flow/r14_feed_splice.py`` checks that every other cell stands where it stood and that a
   resized cell keeps its place (38 fill cells out and 43 in).

.. image:: ../doc/images/rto_engine_r14_feed_change.png
   :width: 360

The flow's final stage then gives +5.4 ps of setup at SS (run 34: -1.9 ps) and +5.7 ps of hold at FF, with every other
path as run 34 left it.

Sign-off of run 36
------------------

A clean checkout with an empty build folder laid out both levels and ran the sign-off: the slice at 3de6651 and, after
the last two ECO stages landed, the top, flat timing and the project's own checks at eb677cd (``make
signoff-slice-r14``, ``signoff-engine-r14`` with ``R14_SIGNOFF_ARGS=--record``, ``flat-timing-r14`` and
``signoff-own-r14``, 8 jobs). The final DEFs of both levels matched those of the working build byte for byte. The
lines of the sign-off and of flat timing::

   PASS  mutants      2 of 2 items passed, 877 s
           note: all: 76.7% by the design's own bench alone, which is what binds at a release
   SIGNOFF PASS rto_slice-r14: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   PASS  mutants      2 of 2 items passed, 1879 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS rto_engine-r14: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   power_mw=19.882 setup_slack_ns=0.037111 hold_slack_ns=0.013633
   power_mw=164.894 setup_slack_ns=0.002719 hold_slack_ns=0.005193
   mode  corner  setup WNS setup TNS  top/slice  hold WNS  hold TNS  top/slice  seconds     GB  result
   func  SS          10.4       0.0       0/0      22.1       0.0       0/0        8    1.4  meets
   func  FF         120.5       0.0       0/0       5.7       0.0       0/0        8    1.4  meets

The top's worst setup path at sign-off is now the ``scan_in[2]`` feedthrough into ``u_slice_0`` (+2.7 ps); the moved
one into ``u_slice_2`` is not among the worst. The top's hold path is run 34's (+5.2 ps). The engine draws 164.894 mW
against run 34's 164.887 mW. The project's own checks on the final layouts (``make signoff-own-r14``)::

   check-scan: PASS, rto_engine: 52 chains, 43002 flops, 86 to 906 a chain, 0 spare flops
   check-slvt: PASS, 6.1% SLVT (limit 35%), 13637 of 224621 standard cells
   check-sram-slack: PASS, worst setup slack 122.8 ps (limit 40 ps)
   check-ir-split: PASS, VDD 0.45 + 0.74 = 1.19%; VSS 0.86 + 0.46 = 1.32% (limits 1% slice, 2% top, 3% sum)
   port-skew: PASS, skew 32.0 ps, at most 40.0 ps
   port-skew: PASS, skew 29.6 ps, at most 30.0 ps
   check-spares: PASS, .../rto_engine_drain/9_final.def with .../spares_used.txt: 51 groups (50 complete, 1 in use), 714 spare cells (7 used)
   check-own: 10 passed, 0 failed

The spare check in its mode for spares in use reads the list that the hold's stage writes; its bad cases were seen
to fail on release 1.2's layout (``make check-spares-used-bad``) and were not run on this one. The power breakdown
(``make power-breakdown-1.4``) and the path classes (``make timing-report-1.4``) of the README come from the same
checkout.

Release 1.3 with the new bench
------------------------------

Releases 1.2 and 1.3 take the locked bench's new ``path_timeout`` as well. In the same checkout, at 9677b1a, ``make
signoff-r13 R13_SIGNOFF_ARGS=--release`` built releases 1.0 to 1.3 and signed off release 1.3 under the release bars
in 3,077 s::

   SIGNOFF PASS rto_slice-r13: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS rto_engine-r13: 30 passed; not applicable: lock, antenna, rebuilt, faults
   func  SS          24.4       0.0       0/0      20.7       0.0       0/0       11    1.4  meets
   func  FF         239.4       0.0       0/0       2.1       0.0       0/0        9    1.4  meets
   check-own: 10 passed, 0 failed

Hand-off and CI
---------------

``make handoff`` in the same checkout built release 1.4's views from run 36 and passed its 12 checks, among them
``spare-list: PASS, release 1.4: rto_engine 51 groups (50 complete), 7 cells used as listed`` and ``bist-log: PASS,
14 runs: 8 clean (longest 2974 cycles), 6 with a planted fault``. CI, from a clean clone with an empty home, passed 10
of 10 steps at 1cdd4f6 in 1,332 s and at 9677b1a in 1,438 s; with the draws measured, the engine's mutant step is
most of it.

Not run
-------

The release bars (``--release``) on release 1.4, ``make signoff`` of releases 1.0 to 1.4 from one clean checkout, and
release 1.2's sign-off with the locked bench's new ``path_timeout``. The protocol models take BIST as one step and do
not model the hold.
