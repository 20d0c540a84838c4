=============
Design review
=============

The plan was reviewed before design work from the requirements and the plan alone, and reviewed again later from the
same two documents. Each fault below was worked through with a concrete case, and the plan was then fixed. The last
column names the test or run that covers it; an item marked open has no covering run yet.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With the slot taken from the packet sequence number, a retransmission of packet 0 re-arms slot 0 behind younger
       entries. The head search skips it, so a lost resend expires thousands of cycles late and packet 32 finds slot 0
       busy.
     - high
     - Records carry a per-path TSN that every transmission takes, retransmissions included. Slot order is send order.
       The resend flag only withholds the RTT sample.
     - Message model; bench run ``hazards`` (lost retransmission)
   * - R2
     - An ACK clears slot 4 five cycles after it arrives, but the send that its freed window allows arrives a cycle
       later and reaches the ring first. The send finds the slot valid, is refused, and is never tracked.
     - high
     - A send waits behind every ACK for its slot accepted in the same cycle or earlier, in the distributor, the ACK
       queue or the ring pipeline.
     - Pipeline model; bench run ``hazards`` (skew 0 to 12 cycles, four bank phases)
   * - R3
     - Ages wrap at 2^24. A timeout near 2^24, or an expiry held past 2^24 cycles by ``rtx`` back-pressure, makes an
       overdue head look young. An ACK of such an entry gives a false short RTT.
     - medium
     - Timeouts are clamped below 2^23, an age with bit 23 set always expires, a pending mark lets the next visit
       expire a held entry without a new compare, and samples with bit 23 set are dropped.
     - Bench run ``limits`` (clamp, held ``rtx``)
   * - R4
     - ``rst_n`` falls just before an edge while ``send_valid`` is high. ``send_ready`` was high, so the sender retires
       the record, but the port register loads its reset value and the record is lost. ``apb_ready`` has the same
       fault after ``presetn``.
     - medium
     - Both resets are synchronized for assertion and release, and every ready output is gated by its domain's
       synchronized reset.
     - Bench run ``resets``
   * - R5
     - BIST leaves March data in the rings while the valid bits stay set. An ACK then fails its epoch check and the
       scanner requests a TSN that was never sent. A BIST start with ``bist_mode`` low leaves the ports open.
     - medium
     - BIST runs only with ``bist_mode`` high, which closes the record ports and drains the slices. A start with
       ``bist_mode`` low is refused. When ``bist_mode`` falls the rings and histograms are cleared before the ports open.
     - Bench run ``bist``
   * - R6
     - HIST_SHIFT changed in mid-traffic from 10 to 6 shifts the meaning of every bucket sixteenfold. Every timeout
       falls at the next walk and thousands of packets expire falsely.
     - medium
     - A write to HIST_SHIFT clears the histograms, so each path uses TIMEOUT_DEFAULT until it has MIN_SAMPLES new
       samples.
     - Bench run ``limits``
   * - R7
     - A quantile walk reads three words, stalls for the halving sweep, and reads the rest halved. With 985 samples in
       bucket 9 and 15 in bucket 21 at quantile 0.99 it picks bucket 9, a timeout 64 times too short.
     - medium
     - The halving sweep takes a bank's read port only between two walks.
     - Bench run ``learning`` (bimodal RTT across a halving)
   * - R8
     - Neither IR run counts the current along the slice's M5 straps between the top's drops (about 1.7% under a ring
       macro), and the kit's macro views add about 5.4 mW of clock-pin energy to the specified macro power.
     - medium
     - The slice's supply pins are small M5 shapes at the top's drop sites only. The macros' run-time views carry no
       internal power, so each macro counts exactly its specified power.
     - Sign-off ir at both levels: slice 0.39% and 0.50%, top 1.22% and 0.93% (run records on the slice IR drop
       and the engine sign-off); ``make check-ir-split``
   * - R9
     - At x = 400 um the spine carries about 373 east-west wires against 250 M4 and 187 M6 tracks, and M4 over a slice
       belongs to the slice.
     - medium
     - Broadcasts and the time base run in the spine on M4, the expiry buses on M6 over their own row of slices, and
       crossings on M5 in the channels and on M7.
     - Global route of the top, 76 edges one or two tracks over the adjusted capacity, M4 20.8% and M6 12.2%
       used; detailed route with no violations (run record on the engine route)
   * - R10
     - An ACK whose bank the scanner owns waits a cycle and takes 6 cycles. A repeater stage on the spine would make
       it 7, with nothing to spare.
     - medium
     - The specification states 5 or 6 cycles, and each spine hop closes in one cycle.
     - Bench run ``latency`` (ack_clear_cycles); placed timing of the spine hops
   * - S1
     - Path 0 sends TSN 0 to 31, TSN 0 is lost and 1 to 31 are acknowledged. With a limit of 32 unacknowledged the
       sender may send TSN 32, which maps to slot 0, still held by TSN 0, and is refused as an overrun. If it is lost,
       no request is ever raised.
     - high
     - The interface states a window: TSN n may be sent only after TSN n-32 has been acknowledged or its request has
       moved on ``rtx``.
     - Message model; bench run ``hazards``
   * - S2
     - ACKs to one bank fill a slice's ACK queue, so an ACK for TSN 5 waits in the distributor while the send of TSN 37
       (same slot) reaches the slice on its own credits and is refused.
     - high
     - The distributor holds a send while an ACK accepted in the same cycle or earlier is still held there.
     - Pipeline model; bench run ``hazards`` (full ACK queue)
   * - S3
     - TSN 5 expired. A late ACK of TSN 5 reads the old entry data just before TSN 37 writes slot 5, and compares after
       it. The valid bit is set and the old epoch matches, so TSN 37's entry is cleared.
     - high
     - An ACK whose slot was written by a send since its read is stale.
     - Pipeline model; bench run ``hazards``
   * - S4
     - With ``rtx`` held, the scanner marks path 3 pending for slot 4. An ACK then clears slot 4. At the next visit the
       mark makes the scanner expire slot 5, a fresh entry, without comparing its age.
     - medium
     - The pending mark stores its slot and is removed when that entry is cleared.
     - Pipeline model; bench run ``limits``
   * - S5
     - ``bist_mode`` drives live logic across the die but was neither synchronized nor timed at 1 GHz, since case
       analysis held it in every mode. Slices and the distributor could see its change in different cycles.
     - medium
     - ``bist_mode`` passes through ``rto_sync`` and every unit uses the synchronized copy. Case analysis holds only the
       port, so the paths after the synchronizer are timed.
     - Sign-off timing in func and bist; bench run ``bist``
   * - S6
     - The plan asked for reset synchronizers asserted asynchronously and also for synchronous assertion. With the
       asynchronous form, ``send_ready`` can fall inside the sender's setup window while some flip-flops see reset a
       cycle before others.
     - medium
     - Both synchronizers are two plain flip-flops, so assertion and release are clocked and timed, and their delay is
       counted in the minimum reset lengths.
     - Bench run ``resets``; sign-off crossings
   * - H1
     - A head pointer that moves only when the scanner finds an entry goes stale when a path sends more than a ring's
       worth between two visits: with head 5 and TSN 9 to 40 outstanding, the search from slot 5 finds TSN 37 first and
       the oldest entry, TSN 9, is never looked at.
     - high
     - The head pointer is the slot after the path's most recent send. Under the window rule the first valid slot
       after it is always the oldest entry.
     - Message model; bench run ``workload``
   * - M1
     - Found by the pipeline model: a send of TSN 0 and its ACK one cycle later. The ACK reads slot 0 in the cycle in
       which TSN 0 is written, so it is stale, but a sender that counts it sends TSN 32, which is refused.
     - medium
     - An ACK counts for the sender's window only if it moves 8 or more cycles after its send.
     - Pipeline model (``pipe_fast_ack``); bench run ``hazards`` (ACK 0 to 6 cycles after its send)
   * - M2
     - Found by the message model: BIST or a core reset drops an outstanding TSN whose packet was lost, so it gets
       neither an ACK nor a request, and a sender that keeps its window waits for ever.
     - medium
     - The sender starts every window afresh after a core reset and after BIST.
     - Message model (``msg_bist_keeps_window``); bench run ``bist``
   * - M3
     - Found by the message model: a late ACK frees the window while the request for the same TSN waits on a held
       ``rtx``; after 4,096 more TSNs the request's 12 TSN bits also name a newer transmission.
     - low
     - The scheduler matches a request by its TSN bits and its age together.
     - Message model (first run); no bench run, since the case needs 4,096 TSNs on one path

Release 1.1 change
==================

The retransmit port telemetry, the spare cells and the method of the engineering change were reviewed before the
patch was written, from the requirements, the change request and the plan alone (this specification and the
interface). Nine faults were shown. Cases that showed none include a request that moves in the cycle a hold ends,
back-to-back requests through the skid buffer, ages with bit 23 set, BIST and scan modes, a core reset in mid-hold,
reads and writes of the new addresses during and after a core reset, read coherence across the crossing, a clear on
the same edge as an event, and the side of a clear on which an event lands (at least 10 cycles of margin against the
crossing's timing).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - New flops clocked from "the nearest leaf" land on a gated leaf of the register file. With ``rtx`` held for
       1,000 cycles and no APB access or slice event, RTX_HELD gains less than 1,000. Spare flops have the same fault.
     - high
     - New and spare flops take only leaves whose clock comes from ``clk`` through buffers alone. The ECO stage
       traces each leaf back to the pin.
     - Sign-off ``clocks`` and gate simulation of ``rto_engine-eco``; bench run ``rtx_telemetry`` on the netlist
   * - E2
     - 81 flops on one or two leaves add about 36 fF of clock pins. A BUFx4 leaf passes the 60 ps clock slew bar at
       about 23 fF, and the 1.0 sinks on that leaf move by 35 to 100 ps.
     - medium
     - No new or spare flop loads a leaf directly at the top. Each group of up to twelve new flops, and each spare
       flop, has a clock buffer of its own fed from the nearest ungated leaf, which carries one pin more. A first
       layout that put up to four flops on a leaf took 35 clock pins to 61 to 108 ps at TT (run record of the top's
       ECO).
     - Sign-off ``clocks``, ``electrical`` and ``slack`` of ``rto_engine-eco``
   * - E3
     - The ECO has no repair step. The 25 tap-to-step wires run 250 to 355 um (47 to 67 fF against the 46 fF limit of
       an SDFHx1 output), and the new path from ``rtx_ready`` reaches the taps in about 20 ps at FF, so hold fails.
     - medium
     - The ECO repairs slew, load, setup and hold on the new nets and cells only. Every start cell and every routed
       net of 1.0 is untouchable for the repair, and start cells stay locked while new ones are placed.
     - Sign-off ``slack`` and ``electrical`` of ``rto_engine-eco``; the run record of the top's ECO
   * - E4
     - 81 register-file flops stitched in placement order can take a chain of 950 to 1,031, and the ``pclk`` chain
       beside the register file can take ``clk`` flops.
     - medium
     - New flops go only into the ``clk`` chains 48 to 50, each before the flop where it lengthens the chain least,
       and no chain passes 1,000.
     - ``make check-scan`` on the ECO netlists (chains 48 to 50 of 854, 930 and 878 flops); the chain map
   * - E5
     - One product term for the error decode of 0x04C and 0x058 also covers 0x048 and 0x05C, and without
       ``apb_addr[1:0]`` the misaligned 0x04D to 0x04F and 0x059 to 0x05B.
     - low
     - Two full matches of all twelve address bits.
     - Bench run ``rtx_telemetry`` (the neighbours and misaligned addresses)
   * - E6
     - The plan gave about 4.4 um2 for a spare group; the kit's cells give 1.43 um2.
     - low
     - Corrected in the specification.
     - ``make check-spares``
   * - E7
     - The spare flop is a DFFHQNx1 on no chain. Once a fix uses it, it is an unscanned register that the scan check
       still passes by its name.
     - low
     - The scan check and the chain map accept a spare flop only while its data input is tied and its output open.
       The specification says that a fix using it adds an unscanned register.
     - ``make check-scan`` and the chain map on the ECO netlists; their bad netlists (a spare flop that drives
       logic, one whose data input is not tied, a plain flop that is no spare) in ``make check-selftest`` and
       ``make handoff-selftest``
   * - E8
     - RTX_AGE_MAX takes the decision-cycle age. It leaves out the time queued after the decision, and a request held
       pending for more than 2^24 cycles shows a wrapped age.
     - low
     - No logic change, since the change request defines the field. The interface says what the value leaves out.
     - Bench run ``rtx_telemetry``
   * - E9
     - "The counters count events from all slices" also covered RTX_HELD, and the macro numbering now ended the
       telemetry paragraph.
     - low
     - Reworded; the macro numbering stands apart, naming BIST_FAIL_LO and BIST_FAIL_HI.
     - None (document)

Release 1.2 change
==================

The refusal of PATH_TIMEOUT while READY is low, and the metal-only method, were reviewed before the patch landed,
from the requirements, the change request and the plan alone (the specification, the interface, the release 1.1 RTL
and the first layout of the change). The review ran its own simulations of the register file with the APB side and of
the whole engine. It showed seven faults, three of them in cases known before the review (F5 to F7). Cases that showed
none include every mapped address read and written with the partial decode of bits 6, 4 and 2, the netlist function
of the new enable traced back to its flops, a held response while the acknowledge is high, a long ``bist_mode`` pulse
with and without a run in progress, a run granted in the cycle in which ``bist_mode`` falls, short pulses of 1 to 15
cycles (READY rises again only after a synchronized pulse of three cycles or fewer, and no March run can start that
soon), each reset alone and both together, the timing of the new paths (207 to 281 ps of slack at SS) and the slew of
the long new wires.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A BIST run that starts while the slices still clear after a core reset, or after an earlier fall of
       ``bist_mode``, outlasts the clear if ``bist_mode`` falls during it: the slice goes from INIT to READY with its
       sequencer busy, READY reads 1 during the run, and the March data stays in the histograms after it. A read at
       cycle 5,368 returned 0x807FFFFF without an error.
     - high
     - A slice fix is out of scope, since the slice of release 1.1 stays. The interface requires a BIST start at
       least 100 core cycles after ``rst_n`` rises, after ``bist_mode`` rises and after ``bist_done`` rises, and says
       what an earlier start leaves behind.
     - Bench run ``path_timeout`` keeps the rule; the sequence that breaks it is listed in the bench notes and is in
       no run
   * - F2
     - The window counted from the end of the setup phase. A read that follows another transfer with no idle cycle
       is taken up one ``pclk`` edge later, so a read whose setup ended 8 core cycles before the rise was refused.
     - medium
     - The interface counts from the edge at which the APB side takes the read up, and says when that is.
     - Bench run ``path_timeout`` (reads after an idle cycle and back to back)
   * - F3
     - "READY is 0 from three core cycles after ``bist_mode`` rises" does not hold with 1 ns of wire and a late
       synchronizer.
     - low
     - READY falls two to five core cycles after the rise.
     - Bench run ``path_timeout``
   * - F4
     - After a pulse of about four cycles or less, a STATUS read can return READY = 1 while the next PATH_TIMEOUT read
       is refused. The 16-cycle bound read as covering only the table.
     - low
     - The bound is part of the sentence, and the short-pulse case is described on its own.
     - Bench run ``path_timeout`` (pulses of 1 to 15 cycles)
   * - F5
     - The spare check's bad layouts did not include a used group that alone reaches some cells, so a check that
       still counted used groups as complete passed all of them.
     - low
     - A third bad layout takes group 7 of the top into use and lists it.
     - ``make check-spares-used-bad`` (869 cells out of reach)
   * - F6
     - The flow routes the tapped nets again whole, not only their new branches. ``net15172`` went from 0.04 fF to
       13.4 fF, and the worst scan-shift setup slack at SS fell from 130.3 to 53.7 ps (flow's figures). Nothing
       bounded how many nets could change.
     - low
     - The specification says that tapped nets are routed whole and that a tap is taken only where its old wiring
       lies in layers that the change needs. ``rto_engine-eco2`` bounds ``nets_rerouted`` and holds the unneeded
       layers.
     - Sign-off ``frozen`` and ``goals`` of ``rto_engine-eco2``; the run record of the change
   * - F7
     - A read served in the cycles just after ``bist_mode`` falls could return a March-learned value; the RTL
       holds READY low there, but no run showed it.
     - low
     - None needed in the RTL.
     - Bench run ``path_timeout`` (a read in each cycle after the fall, with and without a run in progress)

Release 1.3 change
==================

Release 1.3 takes a fifth off the standard-cell power of the sustained workload as a drop-in for release 1.2.
Synthesis turns conditional loads into clock gates, an RTL patch adds load enables where the data logic already holds,
and the tree, hold repair and a recovery step after routing are built for power. The change was reviewed before the
first RTL patch landed, from the requirements, the change request, the plan and the patch as far as it was drafted
(ring rows, histogram data registers, and at the top the counters and BIST controller, which P10 then took out). The review synthesized the patched sources, timed
the layouts of both levels built from them, and ran the bench's eleven tests in the simulator on the patched sources
and on variants with one enable held closed. P5 to P9 were known from the review of the change request, and the review
gave them their cases.

Cases that showed none include every register with a synchronous reset or clear behind a gate (ring heads and rows,
the sequencer's address, element and bus registers, the histogram's clear count, the quantile's running total and
table, and the patch's counters and BIST controller), whose enables all hold the reset or clear term. The gated expiry
output registers are clocked among the slice's other port registers (211.7 to 214.6 ps against 204.9 to 219.7 ps at
SS, 108.3 to 109.6 ps against 110.7 to 118.6 ps at FF), and ``make check-port-skew`` gives 30.4 ps at SS and 19.4 ps
at FF on the layouts of the patched sources. Every gating check of the slice's 561 gates is met on the routed slice
with its parasitics (worst 73.0 ps of setup at SS, 85.9 ps of hold at FF). BIST is untouched by the gates: the
collars' registers are single bits with no gate, the sequencer's gates hold its reset, both clocks of every macro come
from the tree through buffers alone, and the tests ``bist`` and ``bist_faults`` pass. The spare flops hang on ungated
branches, and each slice's part of a chain holds 370 or 371 flops. Held closed, the ring row's clear and mark terms,
the histogram's E and F history registers and the BIST controller's settle term each fail at least one test.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Synthesis of the patched top puts in no clock gate. Its 9 gates are the instantiated ones, so the new enables
       of the counters and the BIST controller become multiplexers and save nothing. The cause is the top's
       constraints: the crossing bounds name every ``clk`` register as the start of an exception (``-from
       $core_registers -to $apb_registers``), and synthesis keeps the multiplexer of any enable on a path with an
       exception. With the same bounds written from the clock (``-from [get_clocks clk] -to $apb_registers`` and
       back), a trial synthesis of the patched top gave 276 gates on 1,605 of its 2,748 flops.
     - high
     - Release 1.3 writes the crossing bounds by clock, in a constraint file of its own, so that releases 1.0 to 1.2
       rebuild as before. The top's port registers that then sit behind gates (the distributor's broadcast registers)
       are held to the same skew targets as the slice's.
     - Sign-off power and slack of ``rto_engine-r13``; ``make check-port-skew``
   * - P2
     - The plan gates the slices' landing registers next, but the only write pulse that reaches a slice is
       ``hist_clear``, and a core reset does not raise it. With HIST_SHIFT written to 6 and the core then reset, the
       top's register returns to 8 while ``hist_clear`` stays low, so an enable built on ``hist_clear`` keeps 6 in
       ``hist_shift_in``. Samples are then binned and timeouts scaled with a shift of 6 while HIST_SHIFT reads 8.
       QUANTILE, MARGIN, TIMEOUT_DEFAULT, MIN_SAMPLES, PATH_SELECT and CTRL have no pulse at a slice at all. No bench
       run writes HIST_SHIFT before a core reset.
     - medium
     - The landing registers stay as in release 1.2, with no enable. A later enable there must hold the slice's
       registered reset, during which the buses already carry the top's reset values.
     - ``make prove-r13-units`` proves the changed units (ring and histogram) equal to release 1.2, so an unchanged
       landing register is outside the patch
   * - P3
     - The plan states the gating check as the enable arriving before the clock falls at the gate. The kit's ``ICGx1``
       closes its latch on the rising edge, and its enable has setup and hold arcs to that edge (82 ps of setup at
       SS). Against the fall, the row enable of path 17 in the routed slice (from ``time_current`` through the age
       compare) arrives at 928 ps, 296 ps after the gate's clock falls at 632 ps, and would be judged failing. Against
       the rise it is met by 96.7 ps.
     - low
     - The specification states the check as setup and hold of the enable to the rising edge at the gate's clock pin,
       which comes about 85 ps ahead of the registers behind it.
     - Sign-off slack of ``rto_slice-r13`` and ``rto_engine-r13`` (gating checks at SS and FF)
   * - P4
     - The plan says a ring row holds unless a send write, an ACK clear or a scan expiry names the path, or reset or
       ``state_clear``. The scanner's mark (``scan_mark``, while the expiry queue is full) also sets the row's pending
       bit. An enable built from that sentence loses the mark, and bench run ``limits`` then fails. The patch holds
       ``scan_mark``.
     - low
     - The specification words the rule with the mark: a row loads on a send write, an ACK compare, an expiry or a
       mark of its path, and on reset or ``state_clear``.
     - Bench run ``limits``; ``make prove-r13-units``
   * - P5
     - The goals leave the top 153.9 mW less 8 x 18.7 mW, which is 4.3 mW and more than the 4.06 mW that its cells
       draw in release 1.2 (166.86 mW less 162.79 mW of slices, sign-off of ``rto_engine-eco2``). Each slice must shed
       1.65 of its 7.52 mW of cells (22%) and the top nothing. The first layout with gates took a slice from 20.35 mW
       to about 19.2 mW (sequential power down 1.74 mW, tree up 0.5 mW, sign-off power of the first gated slice layout,
       runs/power_1_3.rst), 0.5 mW over its goal.
       The slice's goal cites a Power section that the specification does not have, and a slice's macros count 12.83
       mW in its power, not 12.8 mW.
     - medium
     - The specification gets a Power section that derives the split once, and both configurations cite it. An equal
       share would give about 18.8 mW a slice and 3.2 mW for the top's cells, but the first layouts showed that the
       top's cells cannot shed theirs, since its tree follows the slices' longer insertion delay. The slice carries
       the cut: 17.0 mW a slice, 4.3 mW for the top's cells, 140.3 mW for the engine.
     - Sign-off power (goal ``power_mw``) of ``rto_slice-r13`` and ``rto_engine-r13``
   * - P6
     - Two enables of the patch, each held closed, pass all eleven tests of the bench in the simulator: the
       histogram's background history (``bg_e_word`` and ``bg_e_data``, enable ``|bg_d_hot``) and the start term of
       the BIST controller's ``status_load``. The first serves a sample read two edges after a halving write of the
       same word, which no test reaches (``sp_b_select[5]`` was never set). The second makes the first BIST run after
       a core reset take 2,967 cycles instead of 2,966. Both change outputs, so no proof replaces them, and each costs
       a mutant when drawn (14 of 20 needed in control, 19 caught in release 1.2). A held-open enable is replaced only
       if the sign-off's proof ends within about a minute on the whole engine, which release 1.2's histogram macro
       read enable held at 1 did not.
     - medium
     - The BIST controller stays as in release 1.2 (P10 takes the top's part of the patch out). ``bg_e`` keeps its
       gate: the bench is locked for release 1.3, so a mutant drawn on that enable would be a survivor, listed with
       the reason above. Every other new enable fails at least one of the eleven tests when held closed.
     - Sign-off mutants of ``rto_engine-r13``; ``make prove-r13-units`` for a held-open enable; ``make
       prove-r13-mutants`` for ``bg_e`` held closed, whose change reaches the histogram's outputs
   * - P7
     - At commit 7d03312, ``make ci`` places and proves release 1.0 and draws mutants of its engine, and neither the
       patch nor the gated synthesis of release 1.3 is in any step. A patch whose row enable had lost its
       ``scan_mark`` term (P4) would land with CI passing.
     - medium
     - CI runs the 1.3 flow through global placement, proves the placed 1.3 slice equal to its RTL, runs the lock,
       design, bench, coverage and mutant checks of the 1.3 configurations and the early sign-off on their placements,
       and keeps release 1.2's lock, design and bench checks.
     - ``make ci``
   * - P8
     - Judged at synthesis, the gates took 1.74 mW off a slice's sequential power. After the tree only about 1.24 mW
       was left, since every gate got a root buffer of its own (tree up 0.5 mW) and hold buffers went from 693 to
       1,386 (the same layout). In the layouts of the patched sources they are 1,272 in the slice and 1,478 at
       the top (593 in release 1.2), where the slices' deeper tree (about 215 ps at SS against 136 ps) moves the top's
       port registers to 390 to 426 ps.
     - medium
     - RTL enables and gating are judged after the tree, the tree and hold after hold repair, and recovery on the
       routed layout. Each is confirmed by the sign-off's power on the routed layout, and the run records give the
       figures of each stage.
     - Sign-off power of ``rto_slice-r13`` and ``rto_engine-r13`` (``power_mw``, ``clock_power_mw``,
       ``sequential_power_mw``); ``make check-port-skew``
   * - P9
     - The power targets are sign-off goals, so a slice at 19.2 mW and an engine near 158 mW (the first layout, with
       the top at 4.06 mW) fail ``rto_slice-r13`` and ``rto_engine-r13`` outright, and the plan does not say what the
       release does then.
     - medium
     - A power goal that three well-founded attempts miss stands in ``signoff/pending`` with its best figure and
       cause, and no bar is relaxed. The release goes on from the best routed database once every drop-in check passes
       (pins, outline, register map, latencies of 6 and 5 cycles, timing), and the README says that release 1.3 is not
       signed off.
     - Sign-off goals of ``rto_slice-r13`` and ``rto_engine-r13``; ``signoff/pending``
   * - P10
     - The top's part of the patch (enables on the event counters, telemetry maxima and BIST controller) gets no gate
       from synthesis. Each enable holds the core reset, which reaches those registers through the test-mode bypass
       (``core_rst_n = test_mode ? rst_n : core_reset_flop_n``), and synthesis keeps a multiplexer for every such
       enable. With that bypass cut in a trial copy, 184 flops of the register file and 76 of the BIST controller got
       gates. The patch then changes the top's RTL for no power and adds places for mutants.
     - medium
     - Release 1.3 leaves the top's RTL as in release 1.2. The top gains gates from its constraints alone (P1): 7
       gates on 293 flops, the distributor's holding registers among them, and none behind the merge queues' own.
     - Synthesis summary of release 1.3 (``build/synth13/rto_engine``); sign-off power of ``rto_engine-r13``

Release 1.4 change
==================

Release 1.4 runs both levels at 1.2 GHz (833 ps) as a drop-in for release 1.3. The plan (specification, Clocks,
Power, Timing budget of a spine hop and Engineering changes) and the constraints at 833 ps were reviewed before the
first RTL patch, from the requirements, the change request and the plan. The review timed release 1.3's routed
layouts of both levels, alone and flat, at 833 ps with their parasitics, one corner a session, in function and memory
test modes. Q2, Q4, Q10, Q11 and Q12 were known from the review of the change request, and the review gave them their
cases. The figures below are those of release 1.3's layouts at 833 ps unless a run of release 1.4 is named.

Cases that showed none: the SRAM pin paths keep 64.7 ps of setup (``g_hist_bank[3]``'s collar to its write data), the
macro reads with the derated 239.8 ps access keep 114.7 ps, and the March sequencer 151.0 ps in memory test mode. The
APB crossing's bounds of 833 ps keep 41.1 ps (pclk to clk) and 354.9 ps (clk to pclk), and the asynchronous inputs
542.7 ps. The slices' credit returns keep 118.8 ps of setup at SS, and the hops 73.2 ps of hold at FF. Scaled to the
1.2 GHz macro estimates, release 1.3's IR drops would be 0.83% in the slice and 0.78% at the top. The bench runs at
832 ps, which the simulator takes exactly, 0.12% faster than the constraints' 833 ps, so its power is on the safe
side. The locked limits of the grade were read against the requirements and the change request, and no item misstates
them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - The plan's spine hop (263 ps of wire and repeaters on 420 um) is not what the layouts build. From
       ``u_distributor.slice_ack_path[4]`` to ``u_slice_7`` the wire takes 477 ps through 12 ``BUFx2`` repeaters, and
       from ``u_slice_0``'s expiry outputs to the merge 523 ps through 8, then the queue's write multiplexer (62 ps).
       The hops pass at 833 ps (+14.7 and -8.0 ps on release 1.3) only because the slices use 191 and 160 ps inside,
       far less than the 403 and 470 ps that their budgets of 48% and 40% allow.
     - high
     - Open. The slice's budgets stay as derived, and the top's sign-off and flat timing time the real hop with the
       slice's views, so a slice that took its whole budget would fail there and not pass unseen. Repeaters placed by
       script at the planned spacing, which would bring the hop to the plan's figure, are not built in release 1.4.
     - Sign-off timing of ``rto_engine-r14``; ``make flat-timing-r14``
   * - Q2
     - The west inputs keep 450 ps outside, which leaves 353 ps inside. ``ack_data[0]`` to
       ``u_distributor.send_credits[2][2]`` misses by 135.1 ps: 433.7 ps of logic ending in the counter's adder, behind
       the dispatch that the port's record decides. The budget counts from the reference register's late arrival
       (414.6 ps) and the capture register takes its clock early (374.0 ps), so about 40 ps of the 353 go to the 5%
       derates on a 400 ps tree. ``rtx_ready`` into ``u_merge.output_request[30]`` misses by 111.3 ps.
     - high
     - RTL patch in ``eco/1.4``: each slice's dispatch term is formed for the skid register and for the port apart,
       and for both outcomes of the ACK that the port decides last, each credit counter's two next counts come from
       registers, and a select that synthesis keeps as a stage of its own (``rto_late_select``) takes the ACK's term
       to each register through one gate. Synthesis of the top is told of its 440 ps tree and aims at 0.85 of the
       period. Delay cells on the capture registers' clocks were tried and left out (the run record of release 1.4).
     - Sign-off bench and timing of ``rto_engine-r14``
   * - Q3
     - The west and east outputs keep 500 ps outside, 303 ps inside. ``send_ready`` misses by 66.6 ps from
       ``u_core_reset_sync.second_stage`` through 253 ps of repeaters, ``ack_ready`` by 55.7 ps and ``rtx_data`` by
       24.2 ps. Launch at the late side (424.1 ps) against the reference's early side costs 54 ps.
     - high
     - Repair on the new layout, with the synthesis figures of Q2 on the outputs too, and in the ECO stage delay
       cells at the late capture registers' clocks and repair rounds on the routed layout: on run 31 the top's worst
       path at sign-off was ``rtx_ready``'s, with 4.0 ps, and its outputs kept 56.6 ps at sign-off. Flat, where the
       outputs' budgets count from a slice register, run 27's scan outputs and ``rtx_valid`` missed by up to 4.8 ps;
       the ECO stage repairs the outputs with 24 ps over their budget. On the layout of record with the mends (run
       34) the east outputs keep 5.8 ps (``make timing-report-1.4``) and flat timing meets with 3.0 ps.
     - Sign-off timing of ``rto_engine-r14``; ``make flat-timing-r14``
   * - Q4
     - The port skew bound of 40 ps at SS (5% of 833 ps) leaves release 1.3's layout 1.6 ps (38.4 ps). The project's
       check compares late with late at SS, while a hop's setup check sees the late launch against the early capture,
       55 ps on the hop of Q1.
     - medium
     - The bound stays 40 ps, as the change request states, and the ECO stage's balance aims at 80% of it. The
       derates on the hop are timed by sign-off and flat timing.
     - ``make check-port-skew`` with the 40 ps bound (``make signoff-own-r14``)
   * - Q5
     - Slice outputs to the south strip carry the 40% output budget but are not spine hops.
       ``u_slice_7``'s ``path_timeout[8]`` to ``u_regs.u_reg_file.selected_timeout[8]`` misses by 67.6 ps flat, with
       516 ps of wire and a 91 ps select; ``latency_maximum`` by 134.8 ps.
     - medium
     - Repair on the new layout: the slices' paths into the top keep 144.6 ps flat on run 31 and 84.0 ps on the
       layout of record (run 34), so no register was added.
     - ``make flat-timing-r14``, section slices into the top
   * - Q6
     - The limits give every port in function mode the record budgets, the scan ports too, and the scan inputs of the
       slices' flops are timed although ``scan_en`` is held low. ``scan_in[13]`` to ``u_slice_1``'s scan input misses
       by 20.5 ps and ``u_slice_5`` to ``scan_out[12]`` by 103.8 ps.
     - medium
     - No exception is added: each would need a proof. Repair on the new layout, and in the ECO stage the late
       scan-input feedthroughs get one repeater at each end over the slice: on run 31 the scan ports met at the top
       alone and flat. With the mends the slice's arc at its scan inputs grew by 24 ps, since it budgets them as
       hops, and on the layout of record (run 36) the ECO stages moved ``scan_in[26]``'s first repeater beside its
       pin; the scan input paths keep 2.7 ps at the top alone. The chains' last flops were not moved.
     - Sign-off timing of ``rto_engine-r14`` in function mode
   * - Q7
     - Clock gate enables: about 30 of the slice's gates miss by 36 to 48 ps, one by 128.4 ps (the quantile's
       ``remaining``), with the gate's clock 100 ps before its launch flops and 55 to 76 ps of setup. At the top,
       ``u_config_gate``'s enable misses by 96.4 ps.
     - high
     - Resynthesis at 833 ps: on the first slice of release 1.4 every gate's enable is met (slice at +22.2 ps in
       function mode after routing).
     - Sign-off timing of ``rto_slice-r14`` (gating checks)
   * - Q8
     - Memory test at 1.2 GHz: four collar fail flags miss by 12.8 to 21.6 ps, from ``u_mbist_seq.expected_pair_d``
       over a shared bus of fanout 11 to 23, then the compare. The specification says that the collar compares
       registered read data, but it compares the macro's output.
     - medium
     - Resynthesis at 833 ps: met on the first slice of release 1.4 (+22.2 ps in memory test mode). The sentence in
       Memory test is corrected.
     - Sign-off timing of ``rto_slice-r14`` in memory test mode; bench runs ``bist`` and ``bist_faults``
   * - Q9
     - Hold at FF: ``send_data[12]`` to ``u_distributor.slice_send_tsn[4]`` keeps 2.1 ps flat. The gated register is
       clocked 30.6 ps after the reference's early side and the data path is 45.9 ps of RVT cells, so a faster flavour
       there fails.
     - medium
     - The cause is the reference of the input budgets: at the top alone it is a top register, and flat it is a slice
       register with a clock path of its own, so the same input paths read about 6 ps less hold flat than the top's
       repair aimed at (run 27: 8.5 ps at sign-off, 2.6 ps flat on ``send_data[1]`` into
       ``u_distributor.send_skid_path[1]``). Fixed
       there: the top's ECO stage repairs hold with the inputs clocked by ``clk`` 8 ps early at the fast side
       (``cfg(eco_input_hold_margin)``, run 30 of the run record of release 1.4). Run 31 kept 11.4 ps of hold at FF
       at sign-off and 10.1 ps flat. The layout of record with the mends (run 36) keeps 5.2 ps at sign-off and 5.7
       ps flat, on ``u_distributor.send_credits[6][3]`` into ``send_credit_return[5]``. Gating none of the distributor's registers, and
       putting the short paths' hold delay at their own data pins, were tried before and left out.
     - Sign-off hold of ``rto_engine-r14``; ``make flat-timing-r14`` at FF
   * - Q10
     - Mutants: the slice's draw of release 1.3 caught exactly 26 of 30, so one new survivor fails the bar, and an RTL
       change draws anew in the expressions that it touches.
     - medium
     - RTL is changed for timing only in the distributor, after the synthesis, flavour and clock measures, and both
       draws of release 1.4 run in CI on every landing. With the locked runs alone the slice's draw over all modules
       catches 23 of 30, since the mends draw anew in their own expressions. Release 1.4's own runs, a run for each
       mend and ``histogram_edges`` as the better test for two survivors, count as a second bench, and with them it
       catches 27 of 30; the release bars do not count that bench. The engine's draws pass with the locked runs.
     - Mutants of ``rto_slice-r14`` and ``rto_engine-r14`` in CI
   * - Q11
     - CI time: release 1.3's sign-off took 735 s for the slice's mutants and 1,388 s for the engine's, and at 833 ps
       a pclk cycle spans 12 core cycles, so the APB runs take up to 20% more cycles.
     - medium
     - The slice's draw joins CI with 12 jobs beside the engine's. The first CI runs of release 1.4 took 492 to 584 s,
       short because the mutant steps stopped at their first run; with the draws measured CI takes longer (the run
       record of run 36).
     - CI time in the run record of release 1.4
   * - Q12
     - Power: the split in the plan adds up (122.88 + 8 x 4.84 + 5.3 = 166.9 mW), but scaled from release 1.3 the top
       has 0.22 mW (4%) of its 5.3 mW left, out of which the faster flavours and hold buffers must come.
     - low
     - The engine's goal of 166.9 mW is the locked figure, and the slice's share is its own goal. A move of share
       between them is made from measured figures.
     - Sign-off power of both configurations of release 1.4

Release 1.4 mends
=================

The first three mends of release 1.4 (specification, Engineering changes) were reviewed from the requirements, the plan,
the interface and the RTL patches, with cases worked cycle by cycle through the RTL and run on a review bench. Cases
that showed none: a walk takes 39 cycles and at most 63 with one bank sampled at three reads in four, and a round of 32
paths 1,440 cycles (1,704 with a halving sweep every 2,048 cycles); the walk's copy and N matched the histogram of their
last cycle in all of 3,285 walks, 34 of them with a saturated bucket; no halving sweep starts during the copy; after
pulses of 1 to 6 cycles no record is taken later than a cycle after the synchronized rise; the 10-bit stamp compares are
complementary at every difference, 512 included, and a record waits only for up to 9 earlier records of its own slice
and a credit loop; about 95,000 records with 14,000 ACKs one or two cycles after their sends cleared every ACK with no
deadlock.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - A 1-cycle ``bist_mode`` pulse while slice 1's ACK head waits for an older send of its slot (the order mend)
       stops slice 1's ACK credits for two cycles. A send to slice 0 that moves a cycle after the synchronized rise
       then waits in the distributor behind the ACK held for slice 1, slice 0 clears, and the send lands after the
       clear. Its entry is still valid when the ports reopen, and the sender's fresh TSN 0 on that path is refused as
       an overrun. Release 1.3's RTL gave none in 25 pulse timings, since an ACK head there waits one cycle at most.
     - medium
     - Mended in release 1.4 (``eco/1.4/60-bist-drain-rtl.patch``). After ``bist_mode`` falls the top keeps the
       slices in test mode (``slice_bist_mode``) while ``bist_mode_recent`` is set and then until the memory test
       controller's registered drained flags show every slice drained with nothing held for it in the distributor.
       The three cycles of ``bist_mode_recent`` cover the flags' two cycles of lag and the records taken before the
       ports closed. INIT_BUSY reads the synchronized ``bist_mode``, so that it also covers the hold. The change is
       made in metal on the top's final layout, from one spare group. Releases 1.0 to 1.3 carry the same hold in
       their sources (``eco/mend/RELEASE/60-bist-drain-rtl.patch``) and in their new layouts. The mend was not taken
       through the worked cases above; the bench runs and sign-off's equivalence check of the final netlist cover it.
     - Bench run ``bist_pulse_drain`` (``make bench-r14-mends``, in CI), which fails on the sources without the
       patch (``make bench-r14-unmended``)
   * - D2
     - No run exercised the distributor's new ACK hold: a copy without it passed every run. An ACK that moves a cycle
       after a send held in the skid register for a credit is counted stale by that copy. The ring's terms for a send
       written between an ACK's read and its compare no longer fire in any run, since the order rule keeps such a
       send from coming.
     - medium
     - A run with a full send queue and the send's ACK 1 and 8 or more cycles behind it. The ring's terms stay as
       the guard of the order, and the mutant draws of release 1.4 are not measured (Q10), so a survivor among them
       is not yet known.
     - Bench run ``ack_behind_held_send``
   * - D3
     - With HALVE_PERIOD 300 a path waited 4,200 cycles between two walks on an idle engine, and 2,486 cycles with
       HALVE_PERIOD 700 and one bank sampled at three reads in four. The interface promised 2,048 whenever the banks
       are not saturated. Release 1.3 gave 2,484 at HALVE_PERIOD 1,024.
     - low
     - The interface bounds the refresh for HALVE_PERIOD 0 or at least 2,048 (Timeouts and histograms).
     - Review bench only
   * - D4
     - The order mend changes the distributor, so its proof of equality with release 1.3 no longer holds, and the
       timing patch of the distributor is left without a proof of its own.
     - low
     - None: the testbench covers the patch. The proof ran last at 95d0ebd, against release 1.3's distributor
       before its mends. That distributor now carries the same order mend (``eco/mend/1.3``), and the proof has not
       been run against it.
     - Testbench of ``rto_engine-r14``
