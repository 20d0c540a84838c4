Power of releases 1.0 and 1.3 at the layout stages
===================================================

Release 1.3 cuts the power of the standard cells with clock gates (specification, Power). Sign-off computes power only
on a routed layout, so a measure that acts earlier needs an estimate of its own. We judge RTL and gating measures
after the clock tree, tree and hold measures after hold repair (both ``5_cts``), and recovery on the routed layout
(``9_final``), with ``6_groute`` between them. Each estimate of release 1.3 is set against the same estimate of
release 1.0 at the same stage. Release 1.0 has the function of release 1.2 less its two small ECOs (the telemetry
registers with the spare cells of release 1.1, and the refused PATH_TIMEOUT read of release 1.2), and it has
sign-off figures of its own, which give the estimate's offset.

What was run
------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Command
     - Inputs and result
   * - ``make power-stage-1.0 STAGE=S`` for ``5_cts``, ``6_groute`` and ``9_final``
     - ``build/pnr/rto_slice`` and ``build/pnr/rto_engine``, the bench and model of ``tb/`` and ``model/``. Each run
       passed the workload (``BENCH PASS``, 10,000 sends and 10,000 ACKs in the steady window, 902 requests) and
       took 10 to 15 minutes, nearly all of it in the simulator, with three runs side by side.
   * - ``make power-stage-1.3 STAGE=S`` for the same stages
     - ``build/pnr13/rto_slice`` and ``build/pnr13/rto_engine`` as the layout left them after the last rebuild of
       both levels in this work, with the patched bench and model of ``build/r13/src``. Every run passed the
       workload with the same figures as release 1.0.
   * - ``make power-stage-table POWER_STAGE_SIGNOFF_1.3=...``
     - The table below, from the six runs, the sign-off reports of ``rto_slice`` and ``rto_engine``, and the
       power-only sign-off runs on the same release 1.3 layouts in ``build/signoff_probe/slice_final`` and
       ``engine_final``.
   * - ``make power-stage-bad``
     - A layout folder without ``5_cts.odb``, ``STAGE=7_route``, the slice's activity without the flop
       ``u_ring.compare_valid$_SDFF_PP0_`` (5 pins without activity), and the activity of ``5_cts`` on the database
       of ``6_groute`` (396 pins, the new hold buffers among them). All four failed with their own message.

Each run copies the stage's databases, DEF, SPEF and the slice's timing views into its own folder with their
digests, and writes both levels' netlists from the copies with the router (taps and fill left out). At ``9_final``
the instances equal those of the flow's ``9_final.v`` at both levels of both releases. The simulator runs
``+test=workload`` of the locked bench on the engine netlist with eight copies of the slice netlist and writes the
activity of every net. The window is the whole run, from time 0 to the bench's finish (14,442.7 ns for release 1.0
and 14,562.7 ns for 1.3, whose bench reads the telemetry registers after the workload). This is the window of
sign-off's power, whose activity run prints the same end time and sees a single edge of ``rst_n`` in it. The
bench's steady window (cycles 3,243 to 13,243) is not used.

The router then reads the copied database, the TT libraries, the function-mode constraints of the level with
propagated clocks, and the pin activity of one level (``u_slice_0`` for the slice, the top's scope for the top).
Parasitics come from placement at ``5_cts``, from the route guides that the database keeps at ``6_groute``, and from
the stage's SPEF at ``9_final``. The slice's macros count at the specification's 12.8 mW, and the engine is the top's
own cells with eight slices at ``u_slice_0``'s figure, as sign-off adds them. Every pin on a net must have its
activity, or the run fails.

The layouts of release 1.3 were built again several times while this work ran. A first set of runs read the stage
databases after the simulation, found a new layout there, and failed with 31,812 pins without activity. The target
has copied the layout first since then. The table compares a run with a sign-off report only where the digest of
the level's routed DEF equals the one in the report.

Four states
-----------

We first ran the netlists in four states from random flop values. Release 1.0 passed, but every stage of the first
release 1.3 build failed the workload::

    ERROR cycle 257: control output unknown after reset
    cycle 13243: steady window of 10000 cycles: 10000 sends, 10000 ACKs (843 duplicates), 0 requests
    21846 errors
    BENCH FAIL

``rtx_valid`` stayed unknown from cycle 256 to the end. In ``u_slice_0`` the gated clock of
``u_histogram.bp_c_data`` was high for 5 ns at the start and then low or unknown to the end, and the unknown went on
through ``bg_d_data`` and the quantile walk into the enables of other gates. ``bp_c_data`` has no reset and its
enable includes its own value, so once it holds an unknown (from 16 ns, before reset ends) its gate never opens again
in four states. The RTL of release 1.3 passes the same run in four states (``make sim-bench TEST=workload
BENCH_DESIGN=rto_engine_r13``), and real flops always hold some value, so we take this for gate-level pessimism.
The build that the table rests on, whose slice was synthesized again, passes the run in four states too.

We kept two states from a random start for both releases, as Verilator runs sign-off's bench, so that a later build
cannot lock up the same way. The two modes differ little where both pass:

.. list-table::
   :header-rows: 1

   * - Run
     - Slice cells, four states
     - Two states
     - Top's own cells, four states
     - Two states
   * - 1.0, ``5_cts``
     - 7.603
     - 7.613
     - 3.877
     - 3.876
   * - 1.0, ``6_groute``
     - 7.693
     - 7.704
     - 3.946
     - 3.945
   * - 1.0, ``9_final``
     - 7.578
     - 7.589
     - 3.728
     - 3.727
   * - 1.3, ``5_cts``
     - 3.545
     - 3.558
     - 4.362
     - 4.360

Results
-------

On the routed layout the estimate is 0.9% above sign-off in a release 1.0 slice and 0.8% at its top, and 1.5% and
0.6% in release 1.3, so the engine is 0.4% high in both. Most of it is parasitics. With sign-off's TT SPEF in place of
the stage's own (a trial on release 1.0 outside make), the slice's clock group came to 2.092 mW against sign-off's
2.092, the slice's cells to 7.536 mW (+0.2%) and the top's to 3.701 mW (+0.1%). What is left sits mostly in the
slice's combinational group (+2%).

At ``5_cts`` the slice is 0.3% to 0.6% above its routed figure, and the top between 1.2% below and 4% above. The top of
release 1.3 is the one below, since its global-route stage adds about 1,000 hold buffers and 1,000 repair buffers
(18,629 instances at ``5_cts``, 20,692 routed). Both levels are highest at ``6_groute`` (1.5% to 2.3% in the slice, 5%
to 6% at the top), because the global route prices the wires above what extraction later finds. The route guides of
``6_groute`` gave the same figure as routing again in memory as placement does for its report, within 0.02% on the
release 1.0 slice (a trial outside make).

Against release 1.0, the cells of a release 1.3 slice draw 53% less at every stage (-53.3%, -53.0% and -53.4%), so
the gating measures judged at ``5_cts`` carry through to the routed layout. The top's own cells draw 12% more than
release 1.0's at ``5_cts`` and 18% more on the routed layout (4.42 mW, or 4.39 mW by sign-off's power), against the
top's share of 4.3 mW in the specification (Power). Note that the release 1.0 top lacks release 1.1's spare cells, telemetry registers and clock
buffers, so sign-off gave 3.70 mW for its top and 4.06 mW for the top of release 1.2. The engine comes to 135.4 mW on
the routed layout against 167.1 mW for release 1.0 (-19.0%).

The sign-off reports of release 1.3 in ``build/signoff`` did not match these layouts when the table was made. The
slice's folder was being written by a new run, and the engine's report (FAIL, on port skew and levels) had read an
earlier layout. The offsets of release 1.3 therefore use sign-off's power alone on the same layouts, whose DEF
digests match. The engine's ``power_mw`` counts no slice in its power-only run, nor in its FAIL report
(``macro_power_mw`` 0), so the table takes the engine's sign-off figure as the top's cells with eight slices at the
slice's ``power_mw``. For release 1.0 that sum equals the engine's ``power_mw``.

What was not run or checked
---------------------------

- Only ``u_slice_0``'s activity is used for the slice. The other seven slices carry the same traffic pattern on other
  paths and were not run one by one.
- The macros count at the fixed estimate at every stage, and their figures rest on typical-only views.
- Our setup differs from sign-off's own power run in its parasitics, as the SPEF trial shows, and the activity of
  sign-off's run was not compared with ours net by net.
- The four-state lock-up was traced in one slice of one build only, and the project's four-state check of the
  netlists was not run on release 1.3.
- The stages before ``5_cts``, and ``7_route`` and ``8_eco``, were not estimated. The offsets of release 1.3 rest on
  power-only sign-off runs, and the table must be made again with ``make power-stage-table`` once the full sign-off
  of ``rto_slice-r13`` and ``rto_engine-r13`` has read these layouts.

Generated tables
----------------

The tables below are the unchanged output of ``make power-stage-table`` with ``POWER_STAGE_SIGNOFF_1.3`` set to
the two folders of the power-only runs (``scripts/power/stage_table.py``), from ``build/power/stage/stages.rst``.

.. Generated by scripts/power/stage_table.py (make power-stage-table POWER_STAGE_SIGNOFF_1.3='build/signoff_probe/slice_final build/signoff_probe/engine_final'); do not edit.

Power at the layout stages
==========================

Power in mW at TT on the workload run of each stage's netlists. The engine is the top's own cells and 8 slices at the figure of u_slice_0, macros at their fixed estimate.

.. list-table:: Estimated power by stage (mW)
   :header-rows: 1

   * - Release
     - Stage
     - Slice cells
     - Slice with macros
     - Top's own cells
     - Engine
   * - 1.0
     - 5_cts
     - 7.613
     - 20.446
     - 3.876
     - 167.44
   * - 1.0
     - 6_groute
     - 7.704
     - 20.541
     - 3.945
     - 168.27
   * - 1.0
     - 9_final
     - 7.589
     - 20.422
     - 3.727
     - 167.10
   * - 1.0
     - sign-off
     - 7.519
     - 20.345
     - 3.698
     - 166.46
   * - 1.3
     - 5_cts
     - 3.558
     - 16.390
     - 4.360
     - 135.48
   * - 1.3
     - 6_groute
     - 3.619
     - 16.455
     - 4.625
     - 136.27
   * - 1.3
     - 9_final
     - 3.537
     - 16.370
     - 4.415
     - 135.38
   * - 1.3
     - sign-off
     - 3.485
     - 16.311
     - 4.390
     - 134.88

.. list-table:: Cells by sign-off's groups (mW)
   :header-rows: 1

   * - Release
     - Stage
     - Slice sequential
     - Slice clock
     - Slice combinational
     - Top sequential
     - Top clock
     - Top combinational
   * - 1.0
     - 5_cts
     - 4.534
     - 2.175
     - 0.905
     - 1.535
     - 1.335
     - 1.006
   * - 1.0
     - 6_groute
     - 4.538
     - 2.217
     - 0.949
     - 1.536
     - 1.350
     - 1.060
   * - 1.0
     - 9_final
     - 4.537
     - 2.125
     - 0.927
     - 1.532
     - 1.244
     - 0.950
   * - 1.0
     - sign-off
     - 4.535
     - 2.092
     - 0.891
     - 1.534
     - 1.245
     - 0.920
   * - 1.3
     - 5_cts
     - 1.169
     - 1.483
     - 0.905
     - 1.688
     - 1.601
     - 1.071
   * - 1.3
     - 6_groute
     - 1.170
     - 1.498
     - 0.951
     - 1.701
     - 1.614
     - 1.311
   * - 1.3
     - 9_final
     - 1.168
     - 1.438
     - 0.931
     - 1.695
     - 1.487
     - 1.233
   * - 1.3
     - sign-off
     - 1.161
     - 1.426
     - 0.898
     - 1.695
     - 1.483
     - 1.212

.. list-table:: Release 1.3 against release 1.0 at each stage (mW)
   :header-rows: 1

   * - Stage
     - Slice cells
     - Change
     - Top's own cells
     - Change
     - Engine
     - Change
   * - 5_cts
     - 3.558
     - -4.056 (-53.3%)
     - 4.360
     - +0.484 (+12.5%)
     - 135.48
     - -31.960 (-19.1%)
   * - 6_groute
     - 3.619
     - -4.085 (-53.0%)
     - 4.625
     - +0.680 (+17.2%)
     - 136.27
     - -32.003 (-19.0%)
   * - 9_final
     - 3.537
     - -4.052 (-53.4%)
     - 4.415
     - +0.688 (+18.5%)
     - 135.38
     - -31.724 (-19.0%)

.. list-table:: Estimate on the routed layout (9_final) against sign-off (mW)
   :header-rows: 1

   * - Release
     - Figure
     - Estimate
     - Sign-off
     - Offset
   * - 1.0
     - slice cells
     - 7.589
     - 7.519
     - +0.070 (+0.9%)
   * - 1.0
     - slice sequential
     - 4.537
     - 4.535
     - +0.001 (+0.0%)
   * - 1.0
     - slice clock
     - 2.125
     - 2.092
     - +0.032 (+1.6%)
   * - 1.0
     - slice combinational
     - 0.927
     - 0.891
     - +0.036 (+4.0%)
   * - 1.0
     - top's own cells
     - 3.727
     - 3.698
     - +0.029 (+0.8%)
   * - 1.0
     - top sequential
     - 1.532
     - 1.534
     - -0.001 (-0.1%)
   * - 1.0
     - top clock
     - 1.244
     - 1.245
     - -0.000 (-0.0%)
   * - 1.0
     - top combinational
     - 0.950
     - 0.920
     - +0.030 (+3.3%)
   * - 1.0
     - engine
     - 167.099
     - 166.460
     - +0.639 (+0.4%)
   * - 1.3
     - slice cells
     - 3.537
     - 3.485
     - +0.052 (+1.5%)
   * - 1.3
     - slice sequential
     - 1.168
     - 1.161
     - +0.007 (+0.6%)
   * - 1.3
     - slice clock
     - 1.438
     - 1.426
     - +0.012 (+0.9%)
   * - 1.3
     - slice combinational
     - 0.931
     - 0.898
     - +0.033 (+3.7%)
   * - 1.3
     - top's own cells
     - 4.415
     - 4.390
     - +0.024 (+0.6%)
   * - 1.3
     - top sequential
     - 1.695
     - 1.695
     - -0.000 (-0.0%)
   * - 1.3
     - top clock
     - 1.487
     - 1.483
     - +0.003 (+0.2%)
   * - 1.3
     - top combinational
     - 1.233
     - 1.212
     - +0.021 (+1.7%)
   * - 1.3
     - engine
     - 135.376
     - 134.878
     - +0.498 (+0.4%)

.. list-table:: Sign-off reports read (mW)
   :header-rows: 1

   * - Folder
     - Verdict
     - power_mw
     - macro_power_mw
     - Routed DEF as in the estimate
   * - build/signoff/rto_slice
     - PASS
     - 20.345
     - 12.826
     - yes
   * - build/signoff/rto_engine
     - PASS
     - 166.460
     - 162.763
     - yes
   * - build/signoff_probe/slice_final
     - PARTIAL
     - 16.311
     - 12.826
     - yes
   * - build/signoff_probe/engine_final
     - PARTIAL
     - 4.390
     - 0.000
     - yes
