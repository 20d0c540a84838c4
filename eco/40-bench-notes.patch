diff --git a/tb/README.rst b/tb/README.rst
index 8293174..1211577 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -217,7 +217,9 @@ bad expectation, chosen with ``+fault=NAME``, or on a changed copy of the RTL:
        ``mk/slice_bench.mk``, applied where ``WIDTH`` is the ACK record's 41 bits).
      - ``path 64 TSN 1 expired at decision 3264 but its ACK moved in cycle 365``, ``ACKED reads 1, model -1``
 
-These runs are not in the sign-off list, and none of them is part of a make target.
+These runs are not in the sign-off list. ``make bench-faults-eco`` builds the patched bench in Verilator and runs
+every one of them but the long ``rtx_age23`` and the changed RTL, and fails unless each ends with ``BENCH FAIL`` and
+its error.
 
 Memory faults and the BIST log
 ==============================
@@ -469,6 +471,12 @@ more proved equivalent. The survivors are the drained flag of slice 4 held at 1
 that draw leaves out a macro's BIST reads and compares, so that kind was checked only by the change made by hand in
 `Memory faults and the BIST log`_.
 
+The draw on the changed top of release 1.1, in the whole sign-off run of ``rto_engine-eco`` with ``rtx_telemetry``
+and ``ack_burst`` among the runs, caught 28 of 30 drawn mutants and 19 of 20 in control logic. One of them lies in
+the telemetry (the held tap stuck at 1), and ``bist`` caught it. The survivors are the drained flag of slice 4 held at 1 (``rto_engine.sv`` line 309 of the
+patched copy), the read enable of a histogram macro of ``u_slice_1`` held at 1, and the shift of the ACK queue of
+``u_slice_7`` held at 1, all three of kinds that the table below already lists.
+
 .. list-table::
    :header-rows: 1
    :widths: 35 65
@@ -564,8 +572,9 @@ followed at one address that the solver picks, and returns a free word elsewhere
        scanner's cycle on its bank, the head record is overwritten by the next one. The slice bench's
        ``ack_burst`` run fails on it (``26 of 32 ACKs cleared their entries``). The engine bench's ``ack_burst`` run
        fails on the same change limited to the ACK queue (`Bad expectations`_), but so do ``hazards``, ``limits``,
-       ``learning`` and ``bist``, so that change is not exactly the mutant of the sign-off's draw, and whether the
-       engine bench now catches that one shows only in the next mutant run.
+       ``learning`` and ``bist``, so that change is not exactly the mutant of the sign-off's draw. The draw of release
+       1.1 kept the mutant (in ``u_slice_7``), so the engine bench still misses it and only the slice bench, which
+       runs in CI, catches it.
    * - ``slice_drained_landed`` held at 1 in the BIST drained check (engine run)
      - open
      - The BIST start as a slice drains (table above): a run may start a cycle or two sooner, inside the time that
