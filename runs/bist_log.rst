=====================
Testbench BIST log
=====================

The lines below are an excerpt of ``build/handoff/bist_log.txt`` as ``make bist-log`` (``mk/bist_log.mk``) wrote it
at commit 726110f; ``make handoff`` wrote the same lines from a clean checkout of the release commit 475b343. The
target runs the testbench's ``bist`` and ``bist_faults`` runs in the four-state simulator and keeps one line per BIST
run. The line format is described in the testbench's README (Memory faults and the BIST
log).

Every run over the 64 macros took 2,966 cycles from the rise of ``bist_start`` to ``bist_done``, against the bound of
10,000 in the specification. The run started over APB took 2,972 cycles from the start of the access, since the
access first crosses to the core clock. The clean runs read 0 from both flag registers and 3 (DONE and PASS) from
BIST_STATUS. Each fault run set exactly the flag of the macro that held the fault, with ``bist_pass`` low and
BIST_STATUS 1, and the clean run after it passed again.

.. list-table::
   :header-rows: 1

   * - Run
     - Fault
     - Macro
     - Flag
     - BIST_FAIL_HI, BIST_FAIL_LO
     - ``bist_pass``
   * - ``bist/1``, ``bist/2``
     - none
     -
     -
     - 00000000, 00000000
     - 1
   * - ``bist_faults/1``
     - stuck at 0
     - ``u_slice_0`` ring bank 0
     - 0
     - 00000000, 00000001
     - 0
   * - ``bist_faults/3``
     - stuck at 1
     - ``u_slice_7`` histogram bank 3
     - 63
     - 80000000, 00000000
     - 0
   * - ``bist_faults/5``
     - cannot rise
     - ``u_slice_2`` histogram bank 1
     - 21
     - 00000000, 00200000
     - 0
   * - ``bist_faults/7``
     - address alias
     - ``u_slice_5`` ring bank 2
     - 42
     - 00000400, 00000000
     - 0
   * - ``bist_faults/9``
     - mask bit ignored
     - ``u_slice_4`` ring bank 1
     - 33
     - 00000002, 00000000
     - 0
   * - ``bist_faults/11``
     - stuck at 0 in every macro
     - all 64
     - all
     - ffffffff, ffffffff
     - 0
   * - ``bist_faults/2`` to ``/12``, even
     - none, after the fault is cleared
     -
     -
     - 00000000, 00000000
     - 1

Excerpt::

    # make bist-log at commit 726110f
    BIST_LOG run=bist/1 fault=none macro=- bit=- cycles=2966 status=00000003 fail_lo=00000000 fail_hi=00000000 pass=1
    BIST_LOG run=bist/2 fault=none macro=- bit=- cycles=2972 status=00000003 fail_lo=00000000 fail_hi=00000000 pass=1
    BIST_LOG run=bist_faults/1 fault=stuck_at_0 macro=u_slice_0/g_ring_bank[0].u_collar.g_ring_macro.u_sram.u_regfile bit=0 cycles=2966 status=00000001 fail_lo=00000001 fail_hi=00000000 pass=0
    BIST_LOG run=bist_faults/2 fault=none macro=- bit=- cycles=2966 status=00000003 fail_lo=00000000 fail_hi=00000000 pass=1
    BIST_LOG run=bist_faults/3 fault=stuck_at_1 macro=u_slice_7/g_hist_bank[3].u_collar.g_histogram_macro.u_sram.u_regfile bit=63 cycles=2966 status=00000001 fail_lo=00000000 fail_hi=80000000 pass=0
    BIST_LOG run=bist_faults/9 fault=mask_ignored macro=u_slice_4/g_ring_bank[1].u_collar.g_ring_macro.u_sram.u_regfile bit=33 cycles=2966 status=00000001 fail_lo=00000000 fail_hi=00000002 pass=0
    BIST_LOG run=bist_faults/11 fault=stuck_at_0 macro=all bit=all cycles=2966 status=00000001 fail_lo=ffffffff fail_hi=ffffffff pass=0
    BIST_LOG run=bist_faults/12 fault=none macro=- bit=- cycles=2966 status=00000003 fail_lo=00000000 fail_hi=00000000 pass=1

The log covers the RTL with the macros' simulation models only. No run on a netlist was logged.
