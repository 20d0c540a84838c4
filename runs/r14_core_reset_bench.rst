Release 1.4: a core reset during a BIST run
===========================================

A one-line fault in the memory test controller passed every test that CI runs: the reset branch of
``rtl/rto_mbist_ctrl.sv`` without ``state <= IDLE``. No run reset the core while a BIST run was in progress, so
nothing looked at the controller's state after such a reset. In the design that reset matters twice. A reset during
the wait for the slices to drain leaves the controller waiting, and it starts the slices by itself once they drain.
A reset in the March run leaves it in RUN with no done to come, and it then takes no start at all.

The run
-------

``eco/1.4/70-bist-core-reset-bench.patch`` adds run ``bist_core_reset`` to release 1.4's bench. With ``bist_mode``
high throughout it makes one clean BIST run and then six trials. Each trial is a start from the port and a 16-cycle
``rst_n`` pulse 0, 3 or 6 cycles after it, which reaches the controller in its wait for the slices, or 200, 1,000 or
2,000 cycles after it, in the March run (a run takes 2,966 cycles here). After the reset STATUS must read 2, and
``bist_done`` must stay low and BIST_STATUS read 0 for 10,000 cycles, the interface's bound of a run, since a run
left over from the earlier start would end inside that window. A new start must then run in full and pass. The
ports then open, traffic runs and the counters must match the model. The interface now states the rule (Modes and
memory test).

``make bench-r14-faults`` copies release 1.4's sources, removes that one line (the target checks that exactly one
line changed) and passes only if the run ends with ``BENCH FAIL`` and both messages below. CI runs it, and the run
joins ``make bench-r14-mends`` and the second bench of both release 1.4 configurations.

.. list-table::
   :header-rows: 1

   * - Sources
     - Run
     - Result
   * - release 1.4, 0.832 ns and 1.0 ns, four-state simulator
     - ``bist_core_reset``
     - ``BENCH PASS``, 4 s
   * - release 1.4, two-state random start (seeds 1 and 2)
     - ``bist_core_reset``
     - ``BENCH PASS``, about 50 s
   * - release 1.4, sign-off's simulator, with and without random reset values
     - ``bist_core_reset``
     - ``BENCH PASS``, 7 s
   * - controller state without reset (``make bench-r14-faults``)
     - ``bist_core_reset``
     - ``BENCH FAIL``, 14 errors
   * - the same, drain trials alone
     - ``bist_core_reset``
     - ``BENCH FAIL``, 6 errors
   * - the same, March trials alone
     - ``bist_core_reset``
     - ``BENCH FAIL``, 8 errors

The messages on the copy without the reset::

   ERROR cycle 6505: bist_core_reset/drain+0: bist_done rose 2971 cycles after the core reset with no start (bist_done 1)
   ERROR cycle 63627: bist_core_reset/run+200: no bist_done within 10000 cycles of the start after the core reset

The later March trials then fail at their own start, since BIST_STATUS no longer reads BUSY. The drain and March
splits were made with a plusarg in a scratch copy of the bench, which is not kept. The target itself failed, as it
must, on a copy whose edit left the line's behaviour unchanged (the run then passed) and on an edit that matched no
line. ``make bench-r14-mends`` passes all seven runs at c83c127, and ``make bench-r14-unmended`` still fails each
mend's run without its mend.

Where the reset lands is reasoned from the ports, not seen: the bench reads nothing inside the design. On the copy
without the reset, offsets 0 to 8 gave the spontaneous run and offset 9 the hang.

Sign-off with the new run
-------------------------

The layouts are run 36's (``runs/r14_drain.rst``), built from committed files in an empty build folder at f2e7a1d.
At c83c127, whose change of ``mk/r14.mk`` reruns the top's ECO stages, every final DEF came out byte for byte the same.
Both configurations were then signed off with the new run in their second bench, the slice at c83c127 and the top at
f04faac, which changed only the bench notes (``make signoff-slice-r14`` and ``make signoff-engine-r14``, 8 jobs)::

   PASS  bench        15 of 15 items passed, 915 s
   PASS  mutants      2 of 2 items passed, 1423 s
   SIGNOFF PASS rto_slice-r14: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  bench        16 of 16 items passed, 456 s
   PASS  mutants      2 of 2 items passed, 2688 s
   PASS  drc          3 of 3 items passed, 2770 s
   SIGNOFF PASS rto_engine-r14: 31 passed; not applicable: antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Level
     - Setup / hold (ps)
     - Power (mW)
     - Draw over all modules
     - Control draw
   * - ``rto_slice-r14``
     - +37.1 / +13.6
     - 19.88
     - 27 of 30 (23 with the locked runs alone)
     - 16 of 20 (3 more proved equivalent)
   * - ``rto_engine-r14``
     - +2.7 / +5.2
     - 164.894
     - 28 of 30 (27 with the locked runs alone)
     - 17 of 20 (2 more proved equivalent)

Timing and power are run 36's. The draws differ from run 36's, since the command drew anew, and the engine's mutant
check took 2,688 s against 1,879 s. Their survivors, none of which has a better test yet:

- slice, all modules: the read enables of a histogram and a ring macro stuck at 1, and the reset of the quantile
  walk's ``walk_path`` left out;
- slice, control: the walk copy's load term stuck at 1, the histogram's forward select ``|sp_e_hot`` inverted, a
  collar's test write enable stuck at 1, and ``walk_state == TOTAL`` stuck at 0 in ``walk_busy``;
- engine, all modules: slice 4's landed drained flag stuck at 1 in the BIST start, and a histogram macro's read enable
  stuck at 1;
- engine, control: the ring's ``compare_write_hit`` stuck at 0 (proved equivalent in run 36's draw, not in this
  one), the ACK queue shift of ``u_slice_7`` stuck at 1, and the walk copy's load term inverted.

Flat timing, the project's own checks and the hand-off were not run again, since neither layout changed. CI, from a
clean clone of 970325d with an empty home, passed 11 of 11 steps in 1,866 s (run 36's 10 steps took 1,332 to 1,516
s); its mutant steps took 410 s on the slice and 810 s on the engine.

.. image:: ../doc/images/rto_engine_r14_routed.png
   :width: 480
