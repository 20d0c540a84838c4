Release 1.4: closing both levels at 833 ps
==========================================

Release 1.4 lays out both levels anew at 833 ps from release 1.3's sources and the patch in ``eco/1.4``. Release 1.3
timed at 833 ps missed by 142.6 ps in the slice and 140.9 ps at the top (runs/timing_1_3_at_833.rst), and the
design review of release 1.4 (Q1 to Q12) named the cases. This record gives the runs that decided something, in
order. Timing is setup at SS in function mode and hold at FF, in ps, from the flow's own report of the stage named
(``make r14-all-layout``, 8 threads), unless a sign-off run is named. Every engine run below uses the slice of the
same row or the one before it.

Slice
-----

Synthesized at 833 ps, the slice needed no measure of its own. Synthesis chose more of the faster flavours (1,392
SLVT and 2,248 LVT cells of 19,194, against 705 and 1,076 of 19,084 at 1.0 GHz), and the classes that missed by up to
142.6 ps on release 1.3's layout (ring compare, quantile walk, head scanner, gate enables, collars) all met:

.. code-block:: text

   9_final: func_SS setup 22.2 (TNS 0.0) hold 32.6 (TNS 0.0), func_FF setup 290.2 (TNS 0.0) hold 13.8 (TNS 0.0)

With the repair allowed to rebuild cones of logic (run 18 below) it came out at +26.2 ps and +13.1 ps.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 6 44 14 14 22

   * - Run
     - Change
     - Global route
     - Final
     - Worst class at the end
   * - 1
     - release 1.3's RTL and settings at 833 ps
     - -149.3
     - -122.0 / 6.6
     - credit counters from ``ack_data``, 16 cells deep
   * - 2
     - delay cells on the capture registers' clocks after the tree; credit counters' next counts from registers
     - -179.0
     - not routed
     - no stage moved: at the tree the registers sat at the mean (438 to 449 ps against 424)
   * - 3
     - dispatch formed for the skid register and the port apart (RTL)
     - -182.2
     - not routed
     - synthesis built it 15 cells deep again
   * - 4
     - synthesis times the record inputs 100 ps later than their budget
     - -119.6
     - not routed
     - credit counters, merge, register file counters
   * - 5
     - in place of that, synthesis at effort high with the top's tree in its figures
     - -101.4
     - not routed
     - the figures gave a tree of 1,548 ps, not 440
   * - 6
     - the figures corrected to a 440 ps tree; ``ack_go`` and ``send_go`` from each source's terms (RTL)
     - -79.3
     - -67.9 / 11.1
     - credit counters, 11 cells and 68 ps of clock
   * - 7
     - each slice's send term for both outcomes of the ACK (RTL)
     - -154.4
     - -181.8 / 10.3
     - the flow's figure; timed as sign-off reads the constraints, -127.3
   * - A
     - constraints read again after each extraction
     - -154.4
     - -129.8 / 9.9
     - the same layout, now timed as sign-off does
   * - B
     - counters and ready registers clocked up to 70 ps past the mean in the ECO stage (other synthesis)
     - -109.2
     - -58.8 / 5.5
     - the step gained 46 ps here
   * - 9
     - the same step on run A's layout
     - -154.4
     - -75.6 / -17.1
     - hold broke: -35.5 ps at SS on short paths from the same inputs
   * - 10, 11
     - the step limited by the hold slack at the moved registers' data pins
     - -154.4
     - -129.8, -125.8 / -17.5
     - nothing moved, or hold broke after routing; the step was taken out
   * - C, D
     - synthesis aims at 0.85 and 0.92 of the period
     - -61.1, -89.0
     - -66.2, -61.6
     - 0.85 taken
   * - 12
     - ``rto_late_select`` kept by synthesis takes the ACK's term to the credit counters and broadcast valids (RTL)
     - -72.1
     - -41.8 / 9.2
     - counters, broadcast valid, ready
   * - 13
     - ``ack_stays`` from the credit that the record's slice bits select; reset ahead of the select (RTL)
     - -156.8
     - -104.4 / 12.4
     - ready and skid registers, 2 to 3 cells after the ACK
   * - 14, 17
     - the send's ready, skid valid and order mark through the select too (RTL); run 17 repeats run 14
     - -72.9
     - -29.7 / 9.9
     - a 50 ps hold buffer at ``ack_data[1]`` on the paths into the counters
   * - 15, 16
     - no clock gates on the distributor's registers; then hold delay at the short paths' own data pins
     - -104.3
     - -94.0 / 6.7
     - the pins that missed hold were the counters' own, with little setup to spare: both left out
   * - 18
     - setup repair may rebuild cones of logic (``-remap``)
     - -60.2
     - -18.5 / 10.2
     - ready and skid registers, merge skid, scan outputs
   * - 19
     - soft blockages on the ends of the west and east strips, outside the record pins' boxes
     - -57.8
     - -17.7 / 8.5
     - merge skid registers from ``rtx_ready``, the send's skid valid

Runs 2 to 7 changed the RTL of the distributor step by step, each change proved equal to release 1.3 at every output
in every cycle after reset by ``make prove-r14-units``. Small changes of the text moved the whole top: run 13's
change took 3 levels off the ACK's path and the top came out 60 ps worse, with a tree whose mean arrival moved from
391 to 371 ps. We judged each change by the structure of its worst paths and not by one run's figure.

The reference of the port budgets. The constraints set the record ports' delays from the register nearest the mean
clock arrival (``at_mean_arrival``), and the flow read them in every stage before it extracted the parasitics.
Sign-off reads them after. On run 7's routed top the two choices were 55 ps apart (-181.8 against -127.3 ps on the
same layout), so the repair after routing aimed at budgets that sign-off does not use. From run A the flow reads the
constraints again after each extraction.

Clocks of the capture registers. Every west input loses about 45 ps to the 5% derates on the top's 400 to 440 ps
tree: its budget counts from the late side of the reference register and its capture register takes the early
side. Delaying the capture registers' clocks past the mean gained 46 ps in run B, but the same inputs reach the same
registers by short paths, and with the capture clock 60 to 85 ps later hold failed at SS and FF (run 9). Limited by
the hold slack at the registers' data pins, the step found no room (runs 10 and 11). It was taken out, and the
distributor's counters keep release 1.3's single delay buffer after the tree.

The floorplan check. CI's floorplan check failed on run 18's placed top: 69 cells of the merge queue of ``u_slice_3``
stood at the east edge, beside the east strip's box, where the plan keeps only the merge's request registers
(``FAIL merge 897 of 1320 queue cells in the channel between u_slice_2 and u_slice_3, 69 in the west or east
strip``). Run 19 puts soft blockages over the ends of both strips outside their boxes, and the check passes (8 of 8
at the top). Run 19 was the layout of record until run 27, and run 27 until run 31 (below).

What is left. Run 19's final layout misses setup by 17.7 ps (TNS -136.0 ps) on these endpoints, timed as sign-off
reads the constraints (engine alone, with the slice's views):

.. code-block:: text

   7 -17.54 u_merge.skid_request
   1 -12.35 u_distributor.send_skid_valid
   5  -5.54 u_distributor.slice_send_valid
   1  -4.62 u_distributor.send_ready_flop
   3  -3.75 u_slice_1/scan_in

``rtx_ready`` into the merge's skid registers carries a hold buffer next to its input buffer, which the telemetry
taps' one-gate paths from the same input need. The send's skid valid and ready take the port's record 9 cells deep,
and their capture register is clocked about 60 ps before the reference's late side.

Sign-off of run 19
------------------

Both configurations were run whole with ``--record`` (``make signoff-slice-r14`` and ``make signoff-engine-r14``, 8
jobs), the slice first, since the top's levels check reads the slice's report on the same GDS, and the project's
checks after them. Run 19 changed the top alone; its slice is run 18's, byte for byte.

.. code-block:: text

   SIGNOFF OPEN rto_slice-r14 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim
   power_mw=19.616 setup_slack_ns=0.031907 hold_slack_ns=0.012602

   OPEN  slack        52 of 54 items passed
         fail setup/func/SS: -0.020409 ns (at least 0), rtx_ready to u_merge.skid_request[7]$_DFFE_PP_/D;
         25 of 7112 endpoints miss, by 0.2069 ns in all
   SIGNOFF OPEN rto_engine-r14 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, slack, levels
   power_mw=162.56 setup_slack_ns=-0.020409 hold_slack_ns=0.009902

Everything else that sign-off judges passed at both levels: electrical, corners, crossings, equivalence, power (slice
19.616 mW against its goal of 20.2 mW, engine 162.56 mW against 166.9 mW), IR, DRC, LVS, routing, the frozen pins and
outline against release 1.3, and the latency, throughput and BIST goals. Bench, coverage, gate-level simulation and
mutants are open at both levels on the locked bench's run ``path_timeout`` (below), and the top's levels check on the
slice's open report. A first engine run on run 19 came out with the slice's power left out (``power_mw=5.6245``) and
its levels check failed, because the slice's GDS had been written anew by the rerun of its stages and no slice run had
judged that file; the slice was signed off again and the engine after it.

.. code-block:: text

   make flat-timing-r14
   mode  corner  setup WNS setup TNS  top/slice  hold WNS  hold TNS  top/slice
   func  SS         -13.7     -83.0      16/0       9.8       0.0       0/0
   func  FF         101.0       0.0       0/0       2.1       0.0       0/0
   shift SS         143.4       0.0       0/0       9.8       0.0       0/0
   bist  SS         -13.7     -83.0      16/0       9.8       0.0       0/0

   make signoff-own-r14
   check-port-skew: skew 39.5 ps, at most 40.0 ps (SS); 25.9 ps, at most 30.0 ps (FF)
   check-sram-slack: worst setup slack 108.0 ps (limit 40 ps)
   check-ir-split: VDD 0.50 + 0.74 = 1.25%; VSS 0.63 + 0.40 = 1.03%
   check-slvt: 5.9% SLVT (limit 35%)
   check-own: 10 passed, 0 failed

The shortest period. Input and output delays stay in picoseconds and every setup path gains the period's change one
for one, so we timed the same layouts with the constraints at other periods, function and memory test modes at SS:
the top alone with the slice's views, as sign-off times it, -0.5 ps at 850 ps and +1.5 ps at 852 ps; flat (``scripts/
flat/timing.tcl``), -0.7 ps at 846 ps and +1.3 ps at 848 ps. Hold does not move with the period. Run 19's layouts
therefore pass in every mode and corner at 852 ps (1.174 GHz), by the project's timing; sign-off itself was not run
at that period, since its limits hold 833 ps. The top's hold at FF is thin: 2.1 ps flat from ``send_data[1]`` into
``u_distributor.send_skid_path[1]``, through three hold buffers.

The last 20 ps, on the routed top (runs 20 to 31)
-------------------------------------------------

Run 19's top missed by 17.7 ps in the flow and 20.4 ps at sign-off on two classes: ``rtx_ready`` into the merge's
skid registers, whose enable tree of 10 cells ran 100 um south and back (142 ps of buffers, by the layout tool's
path breakdown), and the distributor's send valids from ``ack_data[1]``; three scan-input feedthroughs into
``u_slice_1``'s north pins followed at -3.8 ps. Run 20 changed the RTL once more; every later run starts from run 19's
routed database (``7_route``, rebuilt byte for byte from the committed files) and changes only the ECO stage, so the
runs compare one change at a time. Figures are the flow's at ``9_final`` (``8_eco`` for run 21), SS setup and FF
hold in ps.

.. list-table::
   :header-rows: 1
   :widths: 6 52 16 26

   * - Run
     - Change
     - Final
     - What was left
   * - 20
     - the merge's skid register loads on every move, so ``rtx_ready`` leaves its enable (RTL, proved equal to
       release 1.3 in 87 s)
     - -34.5 / 8.4
     - the whole top moved (global route -97.3): credits, queue entries, register file; taken out
   * - 21
     - four repair rounds on the routed layout, each routed and extracted again (``tools/eco_routed.tcl``)
     - -5.7 / 8.6
     - skid registers (-5.7, -2.5, -2.2) and the three feedthroughs
   * - 22
     - the cells of the late paths moved to the mean of the pins they join (37 cells)
     - -49.6 / 8.5
     - the enable tree's buffers pulled off their other loads; taken out
   * - 23
     - the late feedthroughs from input ports to slice pins get two repeaters at their ends in place of four
       (``flow/feedthrough.tcl``), with the rounds
     - -5.7 / 8.5
     - the skid registers alone
   * - 24
     - the capture registers of late paths from input ports get a delay cell at their clock pins
       (``flow/capture_delay.tcl``), within 40 ps of the mean on the late arrival
     - -2.7 / 6.2
     - ``skid_request[6]`` and ``[4]``, left out by a bound that counted the 5% derate
   * - 25
     - the distance to the mean without the derate, bound 30 ps
     - +3.6 / 8.5
     - sign-off's slack check: -7.3 ps on four other feedthroughs that met by 4.6 to 9 ps in the flow
   * - 26
     - feedthroughs under 20 ps (14) and capture registers under 10 ps (26), both picked among the paths from the
       inputs
     - -39.0 / 8.5
     - the first round mended the 1,412 pins that the layout tool counts over its limits and was kept for them
   * - 27
     - the same, with rounds that repair setup and hold only (``cfg(eco_routed_timing_only)``)
     - +7.3 / 8.4
     - flat: -4.8 ps on three scan outputs and ``rtx_valid``
   * - 28
     - feedthroughs under 60 ps (41), and a hold repair that keeps 10 ps of setup
     - +7.2 / 8.4
     - flat: -4.2 ps on two scan outputs and ``rtx_valid``; not taken
   * - 29
     - run 27, with the ECO stage's repair timing the outputs clocked by ``clk`` 16 ps over their 500 ps budget
     - +7.3 / 8.5
     - flat: +8.1 / +3.3 ps
   * - 30
     - run 29, and the inputs clocked by ``clk`` 8 ps early at the fast side
     - +9.7 / 9.5
     - flat: +2.0 / +9.5 ps, ``rtx_valid`` the worst setup
   * - 31
     - run 30, with the outputs 24 ps over their budget
     - +5.9 / 12.1
     - flat: +7.9 / +10.1 ps; the layout of record

Run 20's patch made the skid register load whenever the arbiter moves a record, since it is read only while
``skid_valid`` is set, which only a move into a held output sets. The PDR proof of the merge against release 1.3
needed the registers' agreement asserted beside the outputs (with the outputs alone it ran out at 600 s), and its
first wrong copy, the skid register loading also under ``rtx_ready``, was proved equal as well: it overwrites the
register only in the cycle that reads and clears it. The synthesized top then came out at -58.6 ps after routing,
against run 19's -19.1 ps, on paths that the patch does not touch, so the patch, its proof and its wrong copy were
taken out; the enable tree stays, and runs 24 to 27 close its paths by the capture clocks.

Sign-off reads the top's input paths 8 to 12 ps worse than the flow. Its constraints take as the reference of the
input budgets a register that it clocks 8.4 ps later than the flow's extraction does (``ack_skid_stamp[13]``, 420.3
against 411.9 ps at SS), and its wires over the slices are slower: on run 25 the feedthrough from ``scan_in[21]``
took 138.0 ps at sign-off and 130.3 ps in the flow. Runs 26 and 27 therefore plan the feedthroughs under 20 ps and
delay the capture registers under 10 ps. With the limit repair left in, the first routed round traded setup for the
layout tool's own limits (sharper edges over the slices than Liberty asks); sign-off's electrical check judged the
limits on run 27 and passed. A run with capture registers only under 0 ps and the rest of run 27 gave +4.7 ps.

The capture delay cells sit at 26 registers: the merge's skid registers (``skid_request``), the distributor's send
and ACK valids and ready registers among them. Their data pins kept 25 ps of hold before the cell and 10 ps after it,
and the scan inputs of the same registers got their hold from the repair that follows. Sign-off's port skew check
passed on run 27 with its bound of 41.65 ps (below).

Flat timing of run 27 misses by 4.8 ps on outputs alone: ``scan_out[30]``, ``[40]``, ``[33]`` and ``rtx_valid``.
Flat, the constraints take a slice register as the reference of the output budgets, whose capture clock comes about
50 ps before the launching register's at the top, and the same outputs read about 7 ps worse than on the top alone
(``rtx_valid`` +7.0 ps alone, -0.4 ps flat). The scan outputs carry 50 to 80 ps of hold buffers for their hold at FF,
on the same path as their setup. Run 28 kept 10 ps of setup in the ECO's hold repair and planned 41 feedthroughs;
a version of the feedthrough step that also took paths from a slice's output to an output port found none that it
could plan there, and was not kept. The scan outputs kept their hold buffers, and flat timing stayed 4.2 ps short.

Runs 29 to 31 repair the top's ports against the reference that flat timing uses. On run 27's layouts,
``scan_out[30]``'s required time came 15.9 ps earlier flat than at the top alone: the pessimism removed on the common
clock path was 7.7 ps flat against 16.3 ps alone, and the reference's latency 350.5 against 357.8 ps. The path ran
from the slice's scan output through a rebuffer and the output buffer into a hold buffer that global routing had put
there, with 88.8 ps of hold slack at FF; the ECO stage takes hold buffers off failing setup paths only, and alone the
path met by 10.7 ps. Hold at the inputs reads the other way, about 6 ps worse flat (8.5 ps alone, 2.6 ps flat on
``send_data[1]``). So the ECO stage now sets the ports' delays with margins while it repairs (``margin_ports`` in
``flow/eco.tcl``, from ``cfg(eco_output_margin)`` and ``cfg(eco_input_hold_margin)`` in ``flow/r14.cfg.tcl``), before
its hold-buffer step and again before the routed rounds, and the next extraction reads the constraints as committed.
With 16 ps on the outputs (run 29) the ECO stage took 50 hold buffers off 164 paths and flat setup came to +8.1 ps,
hold +3.3 ps. With 8 ps of input hold margin as well (run 30) flat hold came to +9.5 ps and flat setup fell to
+2.0 ps on ``rtx_valid``, whose path the rounds left at the output margin. Run 31 takes 24 ps on the outputs: flat
+7.9 ps at SS (``rtx_valid``) and +10.1 ps at FF (``send_valid`` into ``u_distributor.send_credits[0][3]``), and
the top alone +5.9 ps (``ack_data[1]`` into ``u_distributor.slice_send_valid[4]``) and 12.1 ps in the flow. The
slice of runs 29 to 31 is run 18's, byte for byte, and run 31's final DEFs came out the same from ``make
r14-all-layout`` on the committed settings as from the trial.

Sign-off of run 31, the layout of record
----------------------------------------

Run 31 is run 27 with the port margins of the ECO stage (above). Its slice is run 18's, byte for byte, and both
levels were laid out anew from the committed settings (``make r14-all-layout``, 8 threads) and signed off whole with
``--record`` (``make signoff-slice-r14`` and ``make signoff-engine-r14``, 6 jobs each, beside a clean-checkout run
below):

.. code-block:: text

   SIGNOFF OPEN rto_slice-r14 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim
   power_mw=19.616 setup_slack_ns=0.031907 hold_slack_ns=0.012602

   SIGNOFF OPEN rto_engine-r14 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, levels
   power_mw=162.62 setup_slack_ns=0.004004 hold_slack_ns=0.011423
   setup/func/SS 0.004004 ns (at least 0), rtx_ready to u_merge.output_request[43]$_DFFE_PP_/D
   output_setup/func/SS 0.056561 ns (at least 0), u_merge.rtx_valid$_DFFE_PP_/QN to rtx_valid
   hold/func/FF 0.011423 ns (at least 0), u_merge.skid_request[41]$_DFFE_PP_/QN to u_merge.output_request[33]$_DFFE_PP_/SI
   port_skew/func/SS/clk 0.02878 ns (at most 0.04165), u_distributor.slice_ack_valid[1]$_DFF_P_/CLK at 0.3646, mean 0.3933
   port_skew/func/FF/clk 0.01912 ns (at most 0.04165), u_merge.skid_request[6]$_DFFE_PP_/CLK at 0.2644, mean 0.2452

The slack check passes at both levels, and the top's worst hold at FF is now a path inside the merge, not a west
input. Electrical, clocks, DRC, LVS, IR, power, frozen pins and outline, and the goals pass at both levels; the open
items are the locked bench's run ``path_timeout`` and the checks that need it, and the top's levels check, which
reads the slice's open report. Sign-off's worst setup, +4.0 ps on ``rtx_ready``'s path, is 1.9 ps below the
flow's worst (+5.9 ps, ``ack_data[1]`` into ``u_distributor.slice_send_valid[4]``).

.. code-block:: text

   make flat-timing-r14
   mode  corner  setup WNS setup TNS  top/slice  hold WNS  hold TNS  top/slice
   func  SS           7.9       0.0       0/0      26.5       0.0       0/0
   func  FF         102.2       0.0       0/0      10.1       0.0       0/0
   shift SS         143.5       0.0       0/0      26.5       0.0       0/0
   shift FF         440.6       0.0       0/0      10.1       0.0       0/0
   bist  SS           7.9       0.0       0/0      26.5       0.0       0/0
   bist  FF         102.2       0.0       0/0      10.1       0.0       0/0

   make signoff-own-r14
   check-scan: PASS, rto_engine: 52 chains, 38342 flops, 86 to 904 a chain, 0 spare flops
   check-slvt: PASS, 5.9% SLVT (limit 35%), 12059 of 204543 standard cells
   check-sram-slack: PASS, worst setup slack 108.0 ps (limit 40 ps)
   check-ir-split: PASS, VDD 0.50 + 0.74 = 1.25%; VSS 0.63 + 0.40 = 1.03% (limits 1% slice, 2% top, 3% sum)
   port-skew: PASS, skew 39.5 ps, at most 40.0 ps
   port-skew: PASS, skew 25.9 ps, at most 30.0 ps
   check-spares: PASS, build/pnr14/rto_engine/9_final.def: 50 groups (50 complete), 700 spare cells (50 scan flops), ...
   check-own: 10 passed, 0 failed

Flat timing meets in every mode at SS and FF, and its pending row is gone: ``rtx_valid`` is the worst setup path
(+7.9 ps) and ``send_valid`` into ``u_distributor.send_credits[0][3]`` the worst hold (+10.1 ps). The layouts of
run 31 therefore pass in every mode and corner at 833 ps, alone and flat. Power on the workload is 162.62 mW (the
top's own cells 5.69 mW, its clock tree 1.941 mW with 27 capture delay cells; ``make power-breakdown-1.4``), within
the envelope of 166.9 mW. ``make handoff`` built release 1.4's views from these layouts, 12 of 12 steps.

Sign-off of run 27
------------------

Run 27 is run 19 up to detailed routing, byte for byte, and the ECO stage of ``flow/r14.cfg.tcl``. Its slice is run
18's, byte for byte; the slice's GDS was written anew by the rerun of its stages, so the slice was signed off again
before the top. Both were run whole with ``--record`` (``make signoff-slice-r14`` and ``make signoff-engine-r14``, 6
jobs each, 884 and 1,850 s, beside the clean-checkout run below):

.. code-block:: text

   SIGNOFF OPEN rto_slice-r14 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim
   power_mw=19.616 setup_slack_ns=0.031907 hold_slack_ns=0.012602

   SIGNOFF OPEN rto_engine-r14 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, levels
   power_mw=162.61 setup_slack_ns=0.005246 hold_slack_ns=0.008507
   port_skew/func/SS/clk 0.028609 ns (at most 0.04165), u_distributor.slice_ack_valid[1]$_DFF_P_/CLK at 0.3657, mean 0.3943
   port_skew/func/FF/clk 0.019347 ns (at most 0.04165), u_merge.skid_request[6]$_DFFE_PP_/CLK at 0.2652, mean 0.2458

The top's slack check passes: +5.2 ps of setup at SS (``rtx_ready`` to ``u_merge.skid_request[13]``) and +8.5 ps of
hold at FF, and its pending row is gone. Electrical, clocks, DRC, LVS, IR, power, frozen pins and outline, and the
goals pass at both levels. The open items are the locked bench's run ``path_timeout`` and the checks that need it
(bench, coverage, mutants, gate-level simulation) at both levels, and the top's levels check, which reads the slice's
open report. A delayed skid register is the port register furthest from the mean at FF, 19.3 ps against 41.65 ps.

.. code-block:: text

   make flat-timing-r14
   mode  corner  setup WNS setup TNS  top/slice  hold WNS  hold TNS  top/slice
   func  SS          -4.8     -12.0       4/0       9.6       0.0       0/0
   func  FF         101.4       0.0       0/0       2.6       0.0       0/0
   shift SS         143.7       0.0       0/0       9.6       0.0       0/0
   shift FF         440.6       0.0       0/0       2.6       0.0       0/0
   bist  SS          -4.8     -12.0       4/0       9.6       0.0       0/0
   bist  FF         101.4       0.0       0/0       2.6       0.0       0/0

   make signoff-own-r14
   check-scan: PASS, rto_engine: 52 chains, 38342 flops, 86 to 904 a chain, 0 spare flops
   check-slvt: PASS, 5.9% SLVT (limit 35%), 12063 of 204525 standard cells
   check-sram-slack: PASS, worst setup slack 108.0 ps (limit 40 ps)
   check-ir-split: PASS, VDD 0.50 + 0.74 = 1.25%; VSS 0.63 + 0.40 = 1.03% (limits 1% slice, 2% top, 3% sum)
   port-skew: PASS, skew 39.5 ps, at most 40.0 ps
   port-skew: PASS, skew 25.9 ps, at most 30.0 ps
   check-spares: PASS, build/pnr14/rto_engine/9_final.def: 50 groups (50 complete), 700 spare cells (50 scan flops), ...
   check-own: 10 passed, 0 failed

The shortest period of run 27. Flat timing, with the constraints' period and the max delays set to the period and
everything else as committed (``scripts/flat/timing.tcl``, function and memory test modes at SS), gives +0.2 ps at
838 ps and +2.2 ps at 840 ps; the top alone meets at 833 ps at sign-off. Run 27's layouts therefore pass in every mode
and corner at 838 ps (1.193 GHz) by the project's timing; sign-off itself was not run at that period.

The power on the workload rose from 162.56 to 162.61 mW with the ECO steps (the top's own cells 5.63 to 5.68 mW; its
clock tree 1.888 to 1.940 mW with the 26 capture delay cells), within the envelope of 166.9 mW (``make
power-breakdown-1.4``). Release 1.3's layouts of both levels, laid out again with the changed flow scripts into
folders of their own, gave their final DEFs byte for byte; the steps of the ECO stage act only where the level's
settings name them.

The locked bench at 832 ps
--------------------------

Run ``path_timeout`` of the locked bench fails at the grade's period at both levels and on every netlist. It compares
a STATUS read with a PATH_TIMEOUT read placed the same way around ``bist_mode`` pulses of 1 to 8 cycles, and requires
that the two see READY alike. Release 1.3's RTL, unchanged, fails it the same way (the engine's bench of release 1.3
run at other periods):

.. code-block:: text

   period (ns)   0.4    0.5    0.625  0.8  0.832  0.833  0.834  0.909  0.95  1.0   1.25   2.0
   errors        pass   pass   10     5    8      5      5      8      13    pass  pass   1

It passes where pclk's 10 ns is a whole number of core periods as the bench rounds them (0.625 ns becomes 0.624 or
0.626), so that every read meets the same phase between the two clocks. Elsewhere the request's synchronizer takes
two reads placed alike a cycle apart, and a short pulse is seen by one and not the other. No design of the crossing
can make an asynchronous request land on the same core cycle at every phase, so the row stands open at both levels
with coverage, gate-level simulation and the mutant draws, which need every run to pass. The slice's and the
engine's draws of release 1.4 are therefore not measured; release 1.3's draws (26 of 30 and 28 of 30) stand for the
unchanged units, and the distributor's change has its proof against release 1.3 instead.

A clean checkout of 84428f5
---------------------------

``make signoff SIGNOFF_ARGS=--release`` was started on a clean checkout of 84428f5 (run 19's commit) with an empty
build folder, on 8 cores beside the runs above. Releases 1.0 and 1.1 passed every step, and release 1.2's top gave
SIGNOFF PASS::

   SIGNOFF PASS rto_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rto_engine: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   check-own: 8 passed, 0 failed
   SIGNOFF PASS rto_slice-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS rto_engine-eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
   check-own: 10 passed, 0 failed
   SIGNOFF PASS rto_engine-eco2: 30 passed; not applicable: lock, antenna, rebuilt, faults

Flat timing met on releases 1.0 and 1.1 (+21.0 and +18.0 ps at SS). The run then stopped, about two hours in: a
command that stopped our own trial layouts by a pattern of their command line also matched the loop of ``make
signoff``, whose command line names every step. Release 1.2's flat timing and own checks and releases 1.3 and 1.4 were
not reached in that checkout.

Clean checkouts of 76485c6, releases 1.3 and 1.4
------------------------------------------------

Two clean checkouts of 76485c6 (the records of run 27), with empty build folders, ran ``make signoff-r13
R13_SIGNOFF_ARGS=--release`` and ``make signoff-r14`` side by side, 6 jobs each, in 57 and 52 minutes. Every final
DEF of both releases at both levels matched the working build's byte for byte. Every check passed or stood as in the
working build, with the same figures, except ``frozen``, which found no earlier release to compare with::

   SIGNOFF FAIL rto_slice-r13 (not signed off): 28 passed; failed: frozen
   SIGNOFF FAIL rto_engine-r13 (not signed off): 28 passed; failed: frozen, levels
   power_mw=16.307 setup_slack_ns=0.029561 hold_slack_ns=0.013087
   power_mw=134.69 setup_slack_ns=0.032236 hold_slack_ns=0.005846
   SIGNOFF FAIL rto_slice-r14 (not signed off): 24 passed; failed: frozen; open: bench, coverage, mutants, gatesim
   SIGNOFF FAIL rto_engine-r14 (not signed off): 24 passed; failed: frozen, levels; open: bench, coverage, mutants, gatesim
   power_mw=19.616 setup_slack_ns=0.031907 hold_slack_ns=0.012602
   power_mw=162.61 setup_slack_ns=0.005246 hold_slack_ns=0.008507
   error run: frozen.start: there is no file build/pnr13/rto_slice/9_final.def

Flat timing met in every mode on release 1.3 (+24.4 ps at SS, +2.1 ps hold at FF) and gave run 27's -4.8 ps on
release 1.4, and the own checks passed 10 of 10 on both. The per-release targets did not build the layouts that the
frozen check reads, which ``make signoff`` builds in its earlier steps. From 38c4c8a and 3ea6112 they do.
In the same checkouts, once those layouts stood, the frozen check alone (``signoff run ... --only frozen``) passed at
all four configurations, 2 of 2 items each: release 1.3's against release 1.2's layouts and release 1.4's against
release 1.3's.

A clean checkout of 8ce3ad9, release 1.4
----------------------------------------

A clean checkout of 8ce3ad9 (run 31's records), with an empty build folder, ran ``make signoff-r14 SIGNOFF_JOBS=6``
in 97 minutes, beside other runs. Both final DEFs of release 1.4 matched the working build's byte for byte, and every
check gave the working build's figures; the frozen check, with release 1.3's layouts now built by the target, passed
at both levels::

   SIGNOFF OPEN rto_slice-r14 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF OPEN rto_engine-r14 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, levels; not applicable: lock, antenna, rebuilt, faults
   power_mw=19.616 setup_slack_ns=0.031907 hold_slack_ns=0.012602
   power_mw=162.62 setup_slack_ns=0.004004 hold_slack_ns=0.011423
   func  SS           7.9       0.0       0/0      26.5       0.0       0/0
   func  FF         102.2       0.0       0/0      10.1       0.0       0/0
   check-own: 10 passed, 0 failed
   signoff-r14: 5 passed, 0 failed

The target's steps pass where the sign-off command ends OPEN without ``--release``; the open items are those of
``signoff/pending``.

A clean checkout of a3f6aec, releases 1.0 to 1.3
------------------------------------------------

``make signoff SIGNOFF_ARGS=--release`` ran on a clean checkout of a3f6aec (run 27's records) with an empty build
folder, on 8 cores beside the runs above. Releases 1.0 to 1.3 passed every step::

   SIGNOFF PASS rto_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rto_engine: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   check-own: 8 passed, 0 failed
   SIGNOFF PASS rto_slice-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS rto_engine-eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
   check-own: 10 passed, 0 failed
   SIGNOFF PASS rto_engine-eco2: 30 passed; not applicable: lock, antenna, rebuilt, faults
   check-own: 10 passed, 0 failed
   SIGNOFF PASS rto_slice-r13: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS rto_engine-r13: 30 passed; not applicable: lock, antenna, rebuilt, faults
   check-own: 10 passed, 0 failed

Flat timing met in every mode on all four (+21.0, +18.0, +17.3 and +24.4 ps at SS; release 1.3's hold at FF +2.1 ps,
as recorded for it). The run was then stopped in release 1.4's slice sign-off, since release 1.4 at a3f6aec is run
27, which the clean checkout of 8ce3ad9 above replaces. The ECO stage changed after a3f6aec (25703b0);
the final DEFs of releases 1.0 to 1.3, laid out in the working build with the changed stage, matched those of this
checkout byte for byte at every level (``rto_slice``, ``rto_engine``, ``rto_slice_eco``, ``rto_engine_eco``,
``rto_engine_eco2`` and release 1.3's two).

What was not done
-----------------

- Spine repeaters placed by script (design review, Q1) were not built; the hops pass with the slice's budgets.
- Sign-off was not run at 852 ps (run 19) or 838 ps (run 27), the shortest periods of those layouts.
- ``make signoff`` of releases 1.0 to 1.4 was not run from one clean checkout of the final commit.
- CI's mutant steps stop at their first run, since ``path_timeout`` fails with no mutant on, and draw nothing.

CI on release 1.4
-----------------

A fresh clone of 955d748 passed ``make ci`` (``.ci/run`` with an empty HOME), 9 of 9 steps, in 584 s, beside a
sign-off run of the engine. Its steps on release 1.4 are placement of both levels, the placed slice's equivalence,
the slice's and the engine's lock, design, bench and mutant checks (the engine's with coverage), early sign-off on
both placed layouts, the floorplan and scan check with its bad cases and the slice bench; release 1.3's lock, design
and bench checks follow. The first clone, at 5f85b5c, failed the floorplan check on run 18's top (above) in 492 s.
A fresh clone of 1d5b87e, with the hand-off and the records, passed 9 of 9 in 534 s. A fresh clone of 76485c6, with
run 27's flow and records, passed 9 of 9 in 510 s. A fresh clone of 8ce3ad9, with run 31's flow and records, passed 9
of 9 in 1,126 s beside two sign-off runs; a fresh clone of 08573d4 passed 9 of 9 in 921 s with no environment but
``PATH`` and an empty ``HOME``, beside the same runs. A first clone of 8ce3ad9 run with that bare environment had
failed 6 of 9 steps on the kit's home, which the make include now defaults. A fresh clone of c3d906f, whose files
differ from the last commit's in records alone, passed 9 of 9 in 879 s beside the clean checkout of a3f6aec.
