Sign-off from a clean checkout
==============================

The design counts as signed off when one ``make signoff`` of the committed sources, from a fresh clone whose
``build`` link points at an empty folder, gives SIGNOFF PASS at ``rto_slice`` and ``rto_engine`` and its flat timing
and own checks pass. Each run below used the pinned core counts (8 for the layout and for the sign-off command).

Run 1, at 814801f, the layout that stood
----------------------------------------

Everything passed in 54 minutes, and the record check held every figure within 2% of those in ``runs/signoff.csv``,
since the layout came out exactly as before:

.. code-block:: text

   SIGNOFF PASS rto_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rto_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   check-own: 7 passed, 0 failed
   signoff: 5 passed, 0 failed

The layouts then changed (``runs/global_route_overflow.rst``), so this run signs off nothing that stands.

Run 2, at c642c8c, with ``--record``
------------------------------------

The slice failed one check, and the engine's levels check failed with it:

.. code-block:: text

   FAIL  gatesim      16 of 18 items passed, 534 s
         fail synth/test=bist_faults: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR cycle 3130:
              run bist_faults/1: bist_pass 1 with expected flags 0000000000000001
         fail final/test=bist_faults: ...
   SIGNOFF FAIL rto_slice (not signed off): 27 passed; failed: gatesim
   FAIL  levels       0 of 1 items passed
         fail rto_slice: build/signoff/rto_slice/report.json says FAIL
   SIGNOFF FAIL rto_engine (not signed off): 28 passed; failed: levels
   check-own: 8 passed, 0 failed

Cause. The slice's bench had just gained the run ``bist_faults``, whose faults the macro models take when the end of
their own instance path matches the bench's target. In the slice's gate-level netlists the macros' instance names are
flattened, escaped and prefixed (``\u_g_ring_bank[0].u_collar.g_ring_macro.u_sram.u_regfile``), so no model matched,
no fault was planted, and every fault run passed BIST where it must fail. The engine's gate-level runs, whose names
keep the slice's form, passed.

Fix (369ff99). A model drops the escapes from its path, looks for the target's slice instance anywhere in it and
requires the rest of the target to end it. The sign-off's own gate-level bench of the slice, built again with the
fixed models, then ended with ``BENCH PASS``, every fault run setting exactly its flag. The RTL runs in Verilator
(``--only design,bench``: 13 of 13) and in the four-state simulator (``make sim-bench TEST=bist_faults``) passed too.

Every other figure of this run is that of the final layouts: slice setup +48.0 ps and hold +14.1 ps, engine +17.2 ps
and +13.8 ps, flat timing +21.0 ps setup at SS and +12.4 ps hold at FF in every mode.

Run 3, at bf42593, with ``--record``
------------------------------------

With the fixed models, everything passed in 38.5 minutes, and the run wrote its figures to ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS rto_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... setup_slack_ns=0.04803 hold_slack_ns=0.01407 ... power_mw=20.345
   SIGNOFF PASS rto_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... synth_cells=10021 die_area_um2=1.1107e+05 ... power_mw=166.46 setup_slack_ns=0.017189
            hold_slack_ns=0.013832
   func  SS          21.0       0.0       0/0      32.4       0.0       0/0        7    1.5  meets
   func  FF         230.4       0.0       0/0      12.4       0.0       0/0        8    1.5  meets
   check-own: 8 passed, 0 failed
   signoff: 5 passed, 0 failed

The layout stages gave the same figures as run 2 and as the runs that made the layouts, so the flow repeats exactly
at the pinned thread counts.

Run 4, at 475b343, with ``--release``, then ``make handoff``
------------------------------------------------------------

This run repeats run 3 under the release bars, which leave nothing open, and compares every figure with the record
that run 3 wrote. It passed in 44 minutes, and ``make handoff`` then built every view in 36 seconds:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rto_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS rto_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   func  SS          21.0       0.0       0/0      32.4       0.0       0/0       13    1.5  meets
   func  FF         230.4       0.0       0/0      12.4       0.0       0/0       13    1.5  meets
   check-own: 8 passed, 0 failed
   signoff: 5 passed, 0 failed
   handoff: 9 passed, 0 failed

The testbench BIST log that it wrote has the same lines as the excerpt in ``runs/bist_log.rst``.

Run 5, at d3a35c1, release 1.1 with ``--release``, then ``make handoff``
-----------------------------------------------------------------------

From a clean checkout of d3a35c1, ``make signoff SIGNOFF_ARGS=--release`` built both levels of release 1.0 and then
the ECO stages of release 1.1 on them, and ran the sign-off command under the release bars on all four
configurations, flat timing on both releases and the own checks of both. Every step passed, in 85 minutes on 8
cores. The ECO layouts came out byte for byte the same as those of the runs recorded in ``runs/signoff.csv``
(the top's final DEF has the same checksum), and every figure of all four configurations lay within 2% of the
record:

.. code-block:: text

   SIGNOFF PASS rto_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rto_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   func  SS          21.0       0.0       0/0      32.4       0.0       0/0        8    1.5  meets
   func  FF         230.4       0.0       0/0      12.4       0.0       0/0        8    1.5  meets
   check-own: 8 passed, 0 failed
   PASS  frozen       5 of 5 items passed, 64 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS rto_slice-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  frozen       5 of 5 items passed, 62 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS rto_engine-eco: 31 passed; not applicable: antenna, rebuilt, faults
   func  SS          18.0       0.0       0/0      32.4       0.0       0/0        8    1.5  meets
   func  FF         230.3       0.0       0/0      10.4       0.0       0/0        8    1.5  meets
   check-scan: PASS, rto_engine: 52 chains, 38228 flops, 86 to 930 a chain, 85 spare flops
   check-spares: PASS, build/pnr/rto_engine_eco/9_final.def: 37 groups (37 complete), 518 spare cells, 18242 cells served, worst distance 44.1 um at rebuffer7318
   check-own: 10 passed, 0 failed
   signoff: 10 passed, 0 failed

The same checkout, brought to 3465e0a (later commits change the documents, the bench notes patch, the hand-off's
register map and a make target of bad expectations, and no layout input), then ran ``make handoff``, which rebuilt no
layout and passed 10 of 10 steps in 34 seconds, the register map among them:

.. code-block:: text

   chain-map: PASS, rto_engine: 52 chains, 38228 flops, 86 to 930 a chain, 85 spare flops
   bist-log: PASS, 14 runs: 8 clean (longest 2972 cycles), 6 with a planted fault, each flagging its own macro, macro names as in the macro map
   register-map: PASS, 24 registers of release 1.1, each at its offset in the RTL (23 in the register file, ID on the APB side) and no other offset decoded
   handoff: 10 passed, 0 failed

Run 6, at 85c624c, releases 1.0 to 1.2 with ``--release``
---------------------------------------------------------

From a clean checkout of 85c624c, ``make signoff SIGNOFF_ARGS=--release`` built release 1.0, the ECO stages of release
1.1 and the metal-only stage of release 1.2, and ran every step in 103 minutes on 8 cores. Releases 1.0 and 1.1 passed
as in run 5. The 1.2 stage gave a top DEF byte for byte the same as the one recorded in ``runs/signoff.csv``, flat
timing met in every mode, and the own checks passed 10 of 10, but ``rto_engine-eco2`` failed: no target had built the
synthesis of the release 1.2 sources, so ``size``, ``equiv``, ``gatesim`` (its synthesized-netlist build) and
``record`` (synth_cells) had no reference netlist. Every other check of the configuration passed.

.. code-block:: text

   SIGNOFF PASS rto_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rto_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   check-own: 8 passed, 0 failed
   SIGNOFF PASS rto_slice-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rto_engine-eco: 31 passed; not applicable: antenna, rebuilt, faults
   check-own: 10 passed, 0 failed
   error run: files.synth: there is no file build/synth/rto_engine_eco2/synth.v
   SIGNOFF FAIL rto_engine-eco2 (not signed off): 27 passed; failed: gatesim, size, equiv, record
   func  SS          17.3       0.0       0/0      32.4       0.0       0/0        8    1.5  meets
   func  FF         230.3       0.0       0/0      10.4       0.0       0/0        8    1.5  meets
   check-spares: PASS, build/pnr/rto_engine_eco2/9_final.def with build/pnr/rto_engine_eco2/spares_used.txt: 37 groups (35 complete, 2 in use), 518 spare cells (5 used), 18247 cells served, worst distance 44.1 um at rebuffer7318
   check-own: 10 passed, 0 failed
   signoff: 13 passed, 1 failed

Commit 1ac9b8d makes ``eco2-layout`` and ``signoff-engine-eco2`` build that synthesis. The same build, brought to
1ac9b8d, then ran ``make signoff-engine-eco2 SIGNOFF_ARGS=--release``, but the machine stopped before that run ended,
and its build was lost with it, so run 6 gave no result for ``rto_engine-eco2``. Run 7 repeats the whole sign-off at
1ac9b8d.

Run 7, at 1ac9b8d, releases 1.0 to 1.2 with ``--release``
---------------------------------------------------------

On a new machine, from a clean checkout of 1ac9b8d with an empty build folder, ``make signoff
SIGNOFF_ARGS=--release`` built release 1.0, the ECO stages of release 1.1 and the metal-only stage of release 1.2, and
passed every one of its 14 steps in 87 minutes on 8 cores. Each of the five configurations gave SIGNOFF PASS, with
its ``record`` check holding every figure within 2% of ``runs/signoff.csv``. ``rto_engine-eco2`` gave exactly the
recorded slacks, power, wire length and synthesized cell count, and its frozen figures were cells added, moved,
removed and resized 0 and nets_rerouted 14. The metal-only stage took the spares and routed the nets that its record
gives (``runs/eco_1_2.rst``). Flat timing met in every mode on all three releases, and
the own checks passed 8 of 8 on 1.0 and 10 of 10 on 1.1 and on 1.2, the spare check in its mode for used spares and
its bad layouts among them. For later runs to compare against, the final DEFs' SHA-256 begin with 14b5cbb0e030aee8
(``rto_engine_eco2``), fd03b268b24c6f7c (``rto_engine_eco``) and c92cabe296e44594 (``rto_slice_eco``).

.. code-block:: text

   SIGNOFF PASS rto_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rto_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   check-own: 8 passed, 0 failed
   SIGNOFF PASS rto_slice-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rto_engine-eco: 31 passed; not applicable: antenna, rebuilt, faults
   check-own: 10 passed, 0 failed
   eco2: spares used: spare_20_NAND2_0, spare_20_BUF_0, spare_25_NAND2_0, spare_25_NOR2_0, spare_25_AOI21_0
   eco2: 19356 nets held as 442880 special shapes
   eco2: round 1 on M2 to M4 ends with 0 violations
   eco2: round 2 on M2 to M6 ends with 0 violations
   eco2_splice: 13 nets spliced (5 new) into 19439 nets, components unchanged
   PASS  frozen       10 of 10 items passed, 59 s
   PASS  equiv        6 of 6 items passed, 135 s
   PASS  gatesim      24 of 24 items passed, 380 s
   PASS  mutants      2 of 2 items passed, 1104 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        13 of 13 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS rto_engine-eco2: 31 passed; not applicable: antenna, rebuilt, faults
   func  SS          17.3       0.0       0/0      32.4       0.0       0/0        6    1.5  meets
   func  FF         230.3       0.0       0/0      10.4       0.0       0/0        6    1.5  meets
   shift SS          53.7       0.0       0/0      32.4       0.0       0/0        5    1.7  meets
   shift FF         473.4       0.0       0/0      10.4       0.0       0/0        5    1.7  meets
   bist  SS          17.3       0.0       0/0      32.4       0.0       0/0        5    1.5  meets
   bist  FF         230.3       0.0       0/0      10.4       0.0       0/0        5    1.5  meets
   check-spares: PASS, build/pnr/rto_engine_eco2/9_final.def with build/pnr/rto_engine_eco2/spares_used.txt: 37 groups (35 complete, 2 in use), 518 spare cells (5 used), 18247 cells served, worst distance 44.1 um at rebuffer7318
   check-own: 10 passed, 0 failed
   signoff: 14 passed, 0 failed

The drawn mutants kept the same three survivors as the recorded run. The same checkout then ran ``make handoff``,
which rebuilt no layout and passed 11 of 11 steps in 24 seconds, with the register map and spare list of release 1.2:

.. code-block:: text

   gds-check: PASS, build/handoff/rto_engine/rto_engine.gds: rto_engine 528.066 x 210.353 um, rto_slice placed 8 times, the same as build/handoff/rto_slice/rto_slice.gds
   chain-map: PASS, rto_engine: 52 chains, 38228 flops, 86 to 930 a chain, 85 spare flops
   bist-log: PASS, 14 runs: 8 clean (longest 2972 cycles), 6 with a planted fault, each flagging its own macro, macro names as in the macro map
   register-map: PASS, 24 registers of release 1.2, each at its offset in the RTL (23 in the register file, ID on the APB side) and no other offset decoded
   spare-list: PASS, release 1.2: rto_engine 37 groups (35 complete), 5 cells used as listed in build/pnr/rto_engine_eco2/spares_used.txt; rto_slice 6 groups (6 complete), 0 cells used
   handoff: 11 passed, 0 failed

Run 8, at 9d31483, releases 1.0 to 1.3
--------------------------------------

From a clean checkout of 9d31483 with an empty build folder, ``make signoff SIGNOFF_ARGS=--release
R13_SIGNOFF_ARGS="--release --record"`` ran its 19 steps in 133 minutes on 8 cores, beside other work for its first
hour. Releases 1.0 to 1.2 passed all 14 of their steps as in run 7: SIGNOFF PASS at all five configurations with
every figure within 2% of their record, flat timing met on each (+21.0, +18.0 and +17.3 ps of setup at SS), and their
own checks passed 8 of 8, 10 of 10 and 10 of 10. The shared flow files that release 1.3 changed (the kit, scan swap
and placement scripts, the slice floorplan and the top's constraints) left them as they were.

Release 1.3's layouts were built and matched those of the working build byte for byte (final DEFs of both levels),
and flat timing met in every mode (+10.2 ps setup at SS, +13.7 ps hold at FF). Its two sign-off runs did not start:
the command refuses ``--record`` beside ``--release``::

   signoff run signoff/rto_slice_r13.toml -j 8 --release --record
   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so its own checks found no sign-off reports for the IR split, and the port skew check failed as in the working
build::

   port-skew: FAIL, skew 68.0 ps, above 50.0 ps
   port-skew: PASS, skew 28.6 ps, at most 30.0 ps
   check-own: failed: check-ir-split check-port-skew
   signoff: 16 passed, 3 failed

The same checkout then took release 1.3's first record in runs of its own (``make signoff-slice-r13`` and
``make signoff-engine-r13`` with ``SIGNOFF_ARGS=--record``, 14 and 29 minutes), whose figures stand in
``runs/signoff.csv``. ``rto_slice-r13`` passed 28 of its checks and failed ``electrical``: the scan enable of 11
spare scan flops has 0.404 ns of slew at SS against 0.32 ns. Its power is 16.311 mW (goal 17.0), setup +27.7 ps and
hold +13.5 ps, drop 0.54% and 0.62%, pins and outline unchanged. ``rto_engine-r13`` passed 29 checks and failed only
``levels``, which reads the slice's FAIL: power 134.878 mW (goal 140.3), setup +13.7 ps, hold +12.6 ps, drop 0.57%
and 0.51%, 28 of 30 mutants and 17 of 20 in control, 99.8% of lines and 99.2% of branches covered. Both items and the
port skew stand in ``signoff/pending``, so release 1.3 is not signed off. With the two reports in place,
``make signoff-own-r13`` then passed 9 of its 10 checks, the IR split among them (VDD 0.54% + 0.57% = 1.11%, VSS 0.62% + 0.51% = 1.13%), and
failed the port skew as before (68.0 ps at SS, 28.6 ps at FF)::

   SIGNOFF FAIL rto_slice-r13 (not signed off): 28 passed; failed: electrical
           fail slew/func/SS: 11 pins over; worst spare_3_SDFF_0/SE 0.404 ns (at most 0.32)
   SIGNOFF FAIL rto_engine-r13 (not signed off): 29 passed; failed: levels
           fail rto_slice: build/signoff/rto_slice-r13/report.json says FAIL

Run 9, at 4e8f613, releases 1.0 to 1.3 with ``--release``, then ``make handoff``
--------------------------------------------------------------------------------

From a clean checkout of 4e8f613 with an empty build folder, ``make signoff SIGNOFF_ARGS=--release`` ran its 19
steps in 171 minutes on 8 cores, beside a CI run and the unit proofs of the surviving mutants for most of that time.
Every step passed::

   SIGNOFF PASS rto_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rto_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS rto_slice-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rto_engine-eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS rto_engine-eco2: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS rto_slice-r13: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rto_engine-r13: 31 passed; not applicable: antenna, rebuilt, faults
   signoff: 19 passed, 0 failed

Each configuration's ``record`` check held its figures within 2% of ``runs/signoff.csv``, release 1.3's against the
record that its runs of run 12 in ``runs/power_1_3.rst`` wrote at the same commit. Flat timing met every mode at SS
and FF on all four releases (setup at SS +21.0, +18.0, +17.3 and +24.4 ps; hold at FF +12.4, +10.4, +10.4 and +2.1
ps), and the own checks passed 8 of 8 on release 1.0 and 10 of 10 on each of the others. On release 1.3::

   check-ir-split: PASS, VDD 0.47 + 0.63 = 1.10%; VSS 0.67 + 0.47 = 1.14% (limits 1% slice, 2% top, 3% sum)
   port-skew: PASS, skew 38.4 ps, at most 50.0 ps
   port-skew: PASS, skew 25.5 ps, at most 30.0 ps
   check-spares: PASS, build/pnr13/rto_engine/9_final.def: 47 groups (47 complete), 658 spare cells (47 scan flops), ...

Release 1.3's final DEFs of both levels matched those of the working build byte for byte. ``make handoff`` then built
release 1.3's views in the same checkout, 12 of 12 steps (``handoff: 12 passed, 0 failed``).
