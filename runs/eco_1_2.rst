======================================
Release 1.2 metal-only ECO on the 1.1 top
======================================

Release 1.2 refuses a read of PATH_TIMEOUT while READY is low (specification, Engineering changes). It is made in
the metal layers of the release 1.1 top alone, from that release's spare cells (``make eco2-layout``,
``mk/eco2.mk``). The stage cuts the pins that change nets, routes the cut and new nets in a scratch database in which
every other net is held as special wiring, and splices their wiring into the 1.1 final DEF. Figures below come from
the stage logs (``report_stage``, the flow's own extraction) and from the flow's slew report, unless a sign-off run is
named. Each stage took under a minute, so every attempt below is a whole ECO from the 1.1 DEF.

The change
==========

The error input of the response flop gains ``read & (address == 0x054) & !ports_open`` while an access is served.
The 1.1 error path from the address flops already ended 120 ps short of its 1 ns budget, so the term enters at the
enable input (C) of the OA211 ``_18189_`` whose low output flags an error. That pin carried only the core's reset
(net ``net4167``), which arrives long before the address decode, and now takes ``reset & !(a6 & a4 & a2 & read &
!ports_open)``. Address bits 6, 4 and 2 select 0x054 among the mapped addresses. Every other address with those bits
high is unmapped and ends with an error already.

.. list-table::
   :header-rows: 1

   * - Spare cell
     - Inputs
     - Output
   * - ``spare_20_NAND2_0``
     - ``_03743_`` (a[6], beside the address flop), ``net777`` (!ports_open)
     - ``eco2_net_address6_open_n``
   * - ``spare_20_BUF_0``
     - ``eco2_net_address6_open_n``
     - ``eco2_net_address6_open_n_far``, 124 um east through the spine
   * - ``spare_25_NAND2_0``
     - ``net15172`` (a[4]), ``net15168`` (a[2]), the copies ahead of the hold buffers at the register file
     - ``eco2_net_pair_n``
   * - ``spare_25_NOR2_0``
     - ``eco2_net_pair_n``, ``eco2_net_address6_open_n_far``
     - ``eco2_net_address_open``
   * - ``spare_25_AOI21_0``
     - ``eco2_net_address_open`` and ``_02501_`` (the read flag, QN of ``request_write``); ``net4344`` (reset
       inverted)
     - ``eco2_net_enable``, to ``_18189_/C``

Groups 20 and 25 were taken because every cell that they serve stays within 50 um of another complete group once
both are used (groups 6 and 19 stand beside them). Group 25 is the nearest such group to the register file's taps, and
group 20 the nearest to the address flops and ``ports_open``. Groups 7 and 0, nearer the response flop, each leave
cells uncovered (867 and 42).

Attempts
========

Every taken tap was chosen among the nets of its signal whose 1.1 wiring lies in M1 to M4. A net that gains or loses
a pin is routed again, and the first attempt showed why this matters: taps such as ``net14678`` and ``net14681`` ran
on M5 to M7, and routing them again on M2 to M4 took their upper wiring away. An attempt to keep a touched net's old
wiring as special wires of that same net stopped the router (DRT-0073, no access point for the net's own pins under
its held wires). So a net that only loses a pin is cut by ``flow/eco2_prune.py``, which removes just the stub that led
to the pin (four routing elements of ``net4167``), and every other touched net was picked to lie in M1 to M4.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
     - Finding and next step
   * - 1
     - Group 25 at the response flop's D input: an AOI21 and an inverter after the 1.1 error term; a[6] from the
       address flop's QN ``_02438_``
     - SS setup -140.9 ps (path delay group, ``request_address[6]`` to ``response_error``)
     - The tap loaded the QN at the start of the path's critical decode (45.7 fF, slew 388 ps, 171 ps against about
       60), and the round trip of 80 um each way to group 25 added 190 ps. The term moves off the critical input, to
       the OA211's reset input.
   * - 2
     - Group 25 at ``_18189_/C``, after the cut of ``net4167``; a[4] and a[2] from ``net14694`` and ``net14692``
     - SS setup -9.7 ps at ``response_rdata[0]``
     - Both taps are driven by hold buffers (HB1xp67); the new 80 um branch put ``net14694`` at 377 ps of slew and
       slowed the 1.1 read data path. The taps move ahead of the hold buffers, to ``net15172`` (BUFx6f) and
       ``net15168`` (BUFx5).
   * - 3
     - As 2 with the new taps; ``!ports_open`` from ``net777`` straight to group 25, a[6] relayed by group 20's buffer
     - SS setup +12.1 ps, hold +10.5 ps; slew 345.8 ps at ``rebuffer777/Y`` and 452.4 ps at ``spare_25_NAND2_1/B``
     - ``net777`` is driven by a BUFx2 and reached 153 um. a[6] and ``!ports_open`` now meet in group 20, whose NAND2
       and buffer send one signal east.
   * - 4
     - a[6] and ``!ports_open`` joined in group 20, routed on M2 to M4
     - SS setup +12.3 ps; slew 330.6 ps at ``spare_25_NOR2_0/B``
     - The east run went 100 um on M2. The spine's M4 is mostly taken by held wiring.
   * - 5
     - M2 closed to the global router over the spine between the groups
     - slew 373.5 ps at ``spare_25_NOR2_0/B``
     - The detailed router still used M2 between blocked M4 stretches, and the detour made the net longer (36.6 fF).
   * - 6
     - A non-default rule of twice the width on M2 to M4 for the east run
     - every segment written with TAPER
     - The router drew the net at the default width, so the rule had no effect; not timed.
   * - 7
     - Every touched net on M2 to M6
     - slew 359.7 ps at ``_18189_/C``, 355.2 ps at ``spare_25_AOI21_0/Y``, 344.2 ps at the read flag's QN
     - The east run was fine on M6, but the router put 436 um of the other nets on M5, which loaded the x1 drivers.
   * - 8
     - Two rounds: every net but the east run on M2 to M4, then the east run alone on M2 to M6 with the rest held
     - SS setup +12.3 ps, FF hold +10.4 ps, no slew or capacitance violation; 0 routing violations in both rounds
     - Taken. The east run has 122 um on M6, 1 um on M5 and 1 um on M2.

The flow's figures of the taken layout match those of release 1.1 (SS setup +12.8 ps, FF hold +10.4 ps): the worst
paths are the 1.1 ones. The new term's own paths have 207 to 280 ps of slack at SS.

Masks
=====

The cells, fill included, stand as in release 1.1, so no base layer changes. The wiring changes on M1 to M6 and the
cuts V1 to V5. M1 to M4 and V1 to V3 carry the routes of the cut and new nets, and lose the old wiring of the touched
nets (every one of which lay in M1 to M4). V4, M5, V5 and M6 carry only the east run from group 20, which needs M6's
resistance to meet the slew limit. V6, M7, V7, M8, V8 and M9 are unchanged, and ``rto_engine-eco2`` holds them with
``[frozen] layers``.

Sign-off
========

A whole run of ``rto_engine-eco2`` (``make signoff-engine-eco2``) at 2ce5040 passed every check but ``levels``: this
session had streamed the release 1.1 slice's GDS again, so no run of ``rto_slice-eco`` had judged that file, and the
slice's power and drop were left out of the top's figures (power_mw 4.06). ``rto_slice-eco`` was then run again on
the new GDS, and ``rto_engine-eco2`` after it with ``--record`` (figures below; ``runs/signoff.csv``). Excerpts of its
report:

.. code-block:: text

   PASS  frozen       10 of 10 items passed
         base_layers 0 changes; pins 0; outline 0; clock_tree 0; layer/V6, M7, V7, M8, V8, M9 0 changes
   PASS  equiv        6 of 6 items passed   (2748 of 2748 registers' next states proved equal to the synthesised netlist)
   PASS  rtl          6 of 6 items passed   (2748 of 2748 registers' next states proved equal to the RTL)
   PASS  goals        13 of 13 items passed (cells_added 0, cells_moved 0, cells_removed 0, cells_resized 0,
                                             nets_rerouted 14 at most 14, bench_ack_clear_cycles 6, bench_expiry_cycles 5)
   PASS  slack        54 of 54 items passed (setup/func/SS 13.1 ps, ack_data[1] to u_distributor.send_credits;
                                             hold/func/FF 9.6 ps)
   PASS  electrical   19 of 19 items passed
   PASS  gatesim      24 of 24 items passed (path_timeout and bist among them, on the synthesised and final netlists)
   PASS  mutants      2 of 2 items passed   (28 of 30 caught, 19 of 20 in control logic)
   PASS  coverage     3 of 3 items passed   (lines 99.8%, branches 99.2%)
   PASS  drc          3 of 3 items passed   (0 violations)

.. list-table::
   :header-rows: 1

   * - Top, SS setup / FF hold (ps)
     - 1.1 final
     - 1.2 final
   * - Flow's extraction
     - 12.8 / 10.4
     - 12.3 / 10.4
   * - Sign-off (``rto_engine-eco``, ``rto_engine-eco2``)
     - 14.7 / 9.6
     - 13.1 / 9.6
   * - Flat over both levels, every mode (``make flat-timing-eco``, ``make flat-timing-eco2``)
     - 18.0 / 10.4
     - 17.3 / 10.4

The worst paths at sign-off are those of release 1.1. Only the scan-shift mode's worst setup at SS moved, from
132.9 to 57.2 ps at sign-off (130.3 to 53.7 ps in the flow's figures): the tap ``_03743_`` of a[6] gained 93 um of
wire, which slows the crossing path from ``request_address[6]`` to ``response_rdata[3]`` (design review, F6).

The spare check in its mode for spares in use (``make check-spares-used``) passed: 35 of 37 top groups complete and
every cell within 44.1 um of one. Its bad layouts (``make check-spares-used-bad``) failed as they must: an unlisted
spare in use, a listed spare still tied, and group 7 taken into use, which leaves 869 cells out of reach.
