diff --git a/tb/README.rst b/tb/README.rst
index 1211577..275b7c8 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -140,9 +140,27 @@ Runs
      - For every ring bank of every slice, four entries on each of the bank's eight paths, then their 32 ACKs back to
        back at the west port. Every burst must take ``ack_ready`` low, every ACK must clear its entry (counters
        against the model after each bank), ACK_LATENCY_MAX must lie between 7 and 24, a lone ACK on the same bank
-       right after the burst must take 5 or 6 cycles, and no entry may expire in the 3,200 cycles after the last
-       burst (timeout 3,000).
+       right after the burst must take 5 or 6 cycles. Then (release 1.2), on every slice and for each of the four
+       alignments with the scanner's bank order, twelve ACKs on two banks in an order that makes the head wait every
+       other cycle, so that the ACK queue reaches six records, the most that the credit loop allows. No entry may
+       expire in the 3,200 cycles after the last burst (timeout 3,000).
      - ``ack_burst_latency_max``
+   * - ``path_timeout``
+     - Release 1.2. Traffic teaches four paths in slices 3, 6, 1 and 4 their timeouts, and PATH_TIMEOUT serves
+       them. In BIST mode every PATH_TIMEOUT read is refused: before a run started over BIST_CTRL, during it, after
+       it and while the slices clear after ``bist_mode`` falls. Once STATUS.READY reads 1, every path reads
+       TIMEOUT_DEFAULT. Meanwhile every other register answers as in release 1.1: ID, STATUS, ACK_LATENCY_MAX,
+       BIST_STATUS, BIST_CTRL, the fail flags, the counters and telemetry against the model, each configuration
+       register written and read back, writes to the read-only registers (PATH_TIMEOUT among them) ignored without
+       an error, unmapped and misaligned addresses refused. The run must still pass. After more traffic,
+       ``bist_mode`` falls 1,000 cycles into a run from the port, and reads stay refused until the run has ended
+       and the slices have cleared. Pulses of 24 cycles without a March run, with the setup phase of a read ending
+       8 cycles before to 8 cycles after the rise, the fall and the opening of the record ports, and reads that follow a
+       write to PATH_SELECT with no idle cycle, taken up 8 cycles before to 8 cycles after the rise. A core reset alone
+       with a read in the first ``pclk`` cycle after it, and one in the middle of a BIST run, with reads while
+       ``bist_mode`` stays high. The pulses of 1 to 8 cycles of ``path_timeout_short``. Traffic again at the end. Every
+       BIST start comes at least 100 cycles after ``rst_n`` and ``bist_mode`` rise, as the interface requires.
+     -
 
 The interface bounds the ACK clear only without contention, so the bound of 24 cycles in a burst is the bench's own.
 It is the worst uncontended clear of 6 cycles, plus 12 cycles for the 9 ACKs that can stand ahead of one in its slice
@@ -160,6 +178,77 @@ and RTX_HELD the held cycles. It took 8 minutes 38 seconds in Verilator and 89 s
 on two threads (8,391,413 cycles, largest age 8,390,435, RTX_HELD 8,390,112). The sign-off runs the bench in Verilator and
 gives all runs 40 seconds together, so this run is not in the sign-off list and is run by hand.
 
+PATH_TIMEOUT in BIST mode
+-------------------------
+
+From release 1.2 the core refuses a read of PATH_TIMEOUT while STATUS.READY is 0 (Imperatriz-RTO interface, Modes
+and memory test). The bench judges each read from the pins alone. Around a rise of ``bist_mode`` it takes the
+interface's window table, counted from the ``pclk`` edge at which the APB side takes the read up: the edge that ends
+its setup phase, or for a read that follows another transfer with no idle cycle, the edge after it. A read taken up 4
+or more core cycles before the rise must be served, one taken up 4 or more cycles after it, with ``bist_mode`` still
+high, must be refused, and one in between may go either way. After a fall of ``bist_mode`` or a core reset, READY rises a cycle before ``send_ready`` and ``ack_ready``, and
+the core serves a read two to four cycles after its setup phase ends. So a read whose setup phase ends once a record
+port is ready again must be served, one that ends 6 or more cycles before that must be refused, and one in between
+may go either way.
+
+A served read must return a value that the model allows for the selected path. For a read that begins after the
+slices were last cleared (a core reset or a fall of ``bist_mode``) the model leaves out every timeout from before the
+clear, so a value learned from March data, or one learned from records before BIST, fails the read. A refused read
+may return anything, since the interface gives its data no meaning.
+
+The sweeps of ``path_timeout`` gave the outcomes below on the RTL, with every ``pclk`` edge 0.2 ns after a ``clk``
+falling edge. All lie inside the windows that the bench allows.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 70 30
+
+   * - Setup phase of the read ends
+     - PATH_TIMEOUT read
+   * - 7.8 to 0.8 cycles before the rise of ``bist_mode``, or 0.2 cycles after it
+     - served
+   * - 1.2 to 8.2 cycles after the rise, and 7.8 cycles before to 8.2 cycles after the fall of a 24-cycle pulse
+     - refused
+   * - Read after a write with no idle cycle, taken up 7.8 to 0.8 cycles before the rise, or 0.2 cycles after it
+     - served
+   * - The same, taken up 1.2 to 8.2 cycles after the rise
+     - refused
+   * - 7.8 to 3.8 cycles before the record ports open again (76 cycles after the fall)
+     - refused
+   * - 2.8 cycles before the ports open to 8.2 cycles after
+     - served
+
+Short pulses
+------------
+
+``+test=path_timeout_short`` sends ``bist_mode`` pulses of 1 to 8 cycles, shorter than the 16 cycles for which the
+interface gives its windows. For each length and each setup phase ending 2 cycles before to 8 cycles after the rise,
+one pulse comes with a STATUS read and one with a PATH_TIMEOUT read placed the same way, its setup phase ending at the
+same phase of ``clk`` as the STATUS read's. Where pclk's period is not a whole number of core cycles, that phase comes
+back only after a common multiple of the two periods (52 pclk cycles at 832 ps), and the second read waits for it.
+Both are served in the same core cycle, so the PATH_TIMEOUT read must be refused exactly when READY reads 0. A served
+read must return a value that the model allows, and before each read that READY says is served more than a cycle after
+the rise, traffic teaches the path again, so that the read must return a learned value.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 20 80
+
+   * - Pulse
+     - READY reads 1 again, and PATH_TIMEOUT is served with the learned value, when the setup phase ends
+   * - 1 cycle
+     - 2.2, 3.2 or 4.2 cycles after the rise
+   * - 2 cycles
+     - 3.2 or 4.2 cycles after the rise
+   * - 3 cycles
+     - 4.2 cycles after the rise
+   * - 4 to 8 cycles
+     - never (READY stays 0 from 3 cycles after the rise until the slices have cleared)
+
+A pulse of L cycles up to 3 ends before the slices have closed, and READY is 1 again for 4 - L cycles before the
+clear, as the interface says. From 4 cycles on, the windows of longer pulses already hold. ``path_timeout`` sends
+the same pulses after its other parts, so they run in the sign-off list; ``path_timeout_short`` runs them alone.
+
 Bad expectations
 ----------------
 
@@ -216,10 +305,41 @@ bad expectation, chosen with ``+fault=NAME``, or on a changed copy of the RTL:
      - An ACK queue whose storage moves whenever the next entry is valid (``ACK_QUEUE_SED`` of
        ``mk/slice_bench.mk``, applied where ``WIDTH`` is the ACK record's 41 bits).
      - ``path 64 TSN 1 expired at decision 3264 but its ACK moved in cycle 365``, ``ACKED reads 1, model -1``
+   * - ``path_timeout``, ``served_in_bist``
+     - Every PATH_TIMEOUT read is expected to be served, as in release 1.1.
+     - ``BIST mode, before the run: PATH_TIMEOUT read refused, expected served``
+   * - ``path_timeout``, ``refused_after_ready``
+     - Reads stay refused after READY has risen again following a fall of ``bist_mode``.
+     - ``READY after BIST: PATH_TIMEOUT read served with 00001388, expected apb_slverr``
+   * - ``path_timeout``, ``refused_data``
+     - A refused read is expected to return a value that the model allows.
+     - ``registers in BIST mode: PATH_TIMEOUT of path 3 refused with 80120000, model 0000000080000120``
+   * - ``path_timeout``, ``write_refused``
+     - A write to PATH_TIMEOUT in BIST mode is expected to end with ``apb_slverr``.
+     - ``registers in BIST mode: write to 054: done 1 slverr 0, expected slverr 1``
+   * - ``path_timeout``, ``windows``
+     - Reads after pulses of 1 to 8 cycles are held to the windows of longer pulses.
+     - ``pulse of 1 cycles: PATH_TIMEOUT read refused, expected served``
+   * - ``path_timeout``, ``setup_reference``
+     - Reads that follow a write with no idle cycle are judged from the end of their setup phase, as the interface
+       first had it (design review, F2).
+     - ``back to back, rise -5 cycles after the take-up: PATH_TIMEOUT read refused, expected served``
+   * - ``ack_burst``, ``spread``
+     - The ACKs of the bursts in the scanner's bank order are sent four cycles apart.
+     - ``only 0 of 32 deep bursts ran out of ACK credits``
+   * - ``path_timeout`` on the release 1.1 RTL
+     - The release 1.1 sources with the release 1.2 bench patch alone, so PATH_TIMEOUT is served in BIST mode.
+     - ``BIST mode, before the run: PATH_TIMEOUT read served with 80000120, expected apb_slverr``, and a read during
+       the run ``served with 80120000, model 0000000080000120``, a value learned from March data
+   * - ``ack_burst`` on a changed RTL
+     - In the ACK queue of ``u_slice_7``, entry 3 takes entry 4 whenever entry 4 is valid, whatever the shift.
+     - ``path 215 TSN 9 expired at decision 20338 but its ACK moved in cycle 17376``
 
 These runs are not in the sign-off list. ``make bench-faults-eco`` builds the patched bench in Verilator and runs
-every one of them but the long ``rtx_age23`` and the changed RTL, and fails unless each ends with ``BENCH FAIL`` and
-its error.
+the release 1.1 ones but the long ``rtx_age23`` and the changed RTL, and fails unless each ends with ``BENCH FAIL``
+and its error. ``make bench-faults-eco2`` (``mk/bench_eco2.mk``) does the same for the release 1.2 ones, and ``make
+bench-path-timeout-r11`` builds the release 1.1 sources with the release 1.2 bench patch and fails unless
+``path_timeout`` ends with ``BENCH FAIL`` and its error. The changed RTL of the ACK queue was run by hand.
 
 Memory faults and the BIST log
 ==============================
@@ -477,6 +597,12 @@ the telemetry (the held tap stuck at 1), and ``bist`` caught it. The survivors a
 patched copy), the read enable of a histogram macro of ``u_slice_1`` held at 1, and the shift of the ACK queue of
 ``u_slice_7`` held at 1, all three of kinds that the table below already lists.
 
+The draw on the changed top of release 1.2, in the whole sign-off run of ``rto_engine-eco2`` with ``path_timeout``
+and the deeper ``ack_burst`` among the runs, again caught 28 of 30 drawn mutants and 19 of 20 in control logic, and
+kept the same three survivors: the drained flag of slice 4 held at 1, the read enable of the first histogram macro of
+``u_slice_1`` held at 1, and the ACK queue shift of ``u_slice_7`` (mutant 98, ``rto_slice_inq.sv`` line 59). No mutant
+of that draw lies in the new error term.
+
 .. list-table::
    :header-rows: 1
    :widths: 35 65
@@ -490,8 +616,8 @@ patched copy), the read enable of a histogram macro of ``u_slice_1`` held at 1,
        quantile walk goes on and its reads reach the histogram macros only when the March sequencer reads, so the
        walk learns timeouts from the March patterns, and an extra read changes which. A one-off slice run (not part
        of the bench) read path 8 at the same cycle of a run as 8,388,607 learned in the design and 65,536 not
-       learned in the mutant. The table is cleared when BIST mode ends, but PATH_TIMEOUT read during BIST shows
-       these values, and the interface does not say what it shows then.
+       learned in the mutant. The table is cleared when BIST mode ends, and from release 1.2 a PATH_TIMEOUT read is
+       refused until then, with data that carries no meaning.
    * - Extra BIST writes
      - In every cycle in which the March sequencer does not write, its bus to a 64-word collar holds a zero mask,
        an address above 63, which the collar ignores, or the word and mask that the address already holds or is
@@ -508,8 +634,9 @@ patched copy), the read enable of a histogram macro of ``u_slice_1`` held at 1,
      - A send leaves its queue only while no ACK for its slot is in the slice's input register, ACK queue or read
        stage, so its write, two cycles later, never meets such an ACK in its compare stage.
    * - The upper entries of an ACK queue
-     - An ACK waits at most one cycle in four for its bank, and a credit takes five cycles from the pop to the next
-       record, so an ACK queue never holds more than five records.
+     - Proven since release 1.2, so no longer argued: an ACK queue never holds a seventh record in function and
+       BIST modes, once ``rst_n`` has been low for its 16 cycles (``make prove-ack-queue-bound``). Six records are
+       reached, so the older argument here, which gave five, was wrong.
    * - The BIST start as a slice drains
      - A slice's own drained flag lags its returned credits by a cycle or two, well within the eight cycles for
        which the start waits on every slice. Without the flag, a run after the last records of that slice starts
@@ -521,7 +648,9 @@ Surviving mutants
 
 The survivors of the last sign-off mutant runs of the engine and of the slice are handled as below.
 ``make prove-survivors`` (``mk/slice_bench.mk``, 8.5 minutes on 4 cores) runs every proof and test marked proven or caught
-in the table, and each proof once more on a mutant of the same place that the ports do see, which must fail.
+in the table but the ACK queue bound, and each proof once more on a mutant of the same place that the ports do see,
+which must fail. ``make prove-ack-queue-bound`` runs the ACK queue bound and its two bad cases, in about 8 minutes on
+one core.
 
 The equivalence checker matches registers and compares the macros at their pins, so it reports an extra read as
 a difference at the macro's read enable (``tools/README.rst`` keeps its lines). The open tools stand in for it here.
@@ -567,14 +696,28 @@ followed at one address that the solver picks, and returns a free word elsewhere
      - The engine bench's ``bist_faults`` run plants a fault in every macro, so a collar that never compares fails
        it. With the range held at 0 in every 64-word collar: ``bist_pass 1 with expected flags 8000000000000000``.
    * - ACK queue ``shift`` held at 1 for the storage move (engine run)
-     - caught
-     - Not a change of a kind in the table above: with two or more records queued and the head waiting for the
-       scanner's cycle on its bank, the head record is overwritten by the next one. The slice bench's
-       ``ack_burst`` run fails on it (``26 of 32 ACKs cleared their entries``). The engine bench's ``ack_burst`` run
-       fails on the same change limited to the ACK queue (`Bad expectations`_), but so do ``hazards``, ``limits``,
-       ``learning`` and ``bist``, so that change is not exactly the mutant of the sign-off's draw. The draw of release
-       1.1 kept the mutant (in ``u_slice_7``), so the engine bench still misses it and only the slice bench, which
-       runs in CI, catches it.
+     - proven
+     - The mutant of the release 1.1 draw, in ``u_slice_7``, holds ``shift`` at 1 in one term of the storage only:
+       entry 5 takes entry 6 whenever entry 6 is valid. The valid bits are those of the design, so the mutant differs
+       from it only once an ACK queue holds a seventh record. SymbiYosys's PDR on the whole engine
+       (``formal/ack_queue_bound.sv``) proves that no ACK queue of any slice ever does, with every port free after a
+       first reset, ``ports_open`` cut to a free input (so every ready, BIST and clear behaviour is covered) and
+       ``test_mode`` at 0 as in function and BIST modes. A second task lets ``rst_n`` fall again at any time for at
+       least its 16 cycles. The macros and the kit's gating cell are left out, and no signal of the proven logic
+       comes from them. The check must also fail twice: six records are reached, and with a ninth credit per slice
+       in the distributor a seventh is. So no run at the engine's ports can catch the mutant, and the slice bench's
+       ``ack_burst`` run, which drives one slice without the credit loop, fails on the wider change of
+       ``ACK_QUEUE_SED`` (``26 of 32 ACKs cleared their entries``). Since release 1.2 the engine bench's
+       ``ack_burst`` fills every ACK queue to six records. On a copy of the RTL with the mutant, and on one with the
+       same change an entry lower (entry 4 from entry 5), every run of the sign-off list passes (the second
+       ``resets`` run was not tried). Two entries lower (entry 3 from entry 4), ``ack_burst`` and ``hazards`` fail
+       (`Bad expectations`_).
+
+       The proof also showed two limits of the credit loop outside the interface's rules. A core reset of one or two
+       cycles reaches the distributor two cycles before the slices, so the credits of pops in between are added to
+       the refilled counters, and a queue can then overflow. And ``test_mode`` toggled while the core runs switches
+       the core reset between ``rst_n`` and its synchronized copy, and can also give a seventh record. Neither is in
+       any run.
    * - ``slice_drained_landed`` held at 1 in the BIST drained check (engine run)
      - open
      - The BIST start as a slice drains (table above): a run may start a cycle or two sooner, inside the time that
@@ -605,10 +748,14 @@ unchecked.
 Scan and ``test_mode`` are held low, so it is unchecked that the telemetry counts nothing in scan mode.
 RTX_HELD counts through the start of BIST mode in ``bist``, where ``rtx`` is held as ``bist_mode`` rises.
 
-PATH_TIMEOUT while ``bist_mode`` is high is not defined by the interface and no run reads it then. A slice run during
-BIST showed it: the quantile walk learns from the March data, and the histogram extra-read survivor changes what it
-shows (path 8 read 8,388,607 learned against 65,536 not learned). The proof of that survivor covers function mode
-only.
+Release 1.2 refuses PATH_TIMEOUT while READY is 0, and ``path_timeout`` checks the refusal and the values served
+around it (`PATH_TIMEOUT in BIST mode`_). The bench's ``pclk`` edges fall at one phase of ``clk``, so its sweeps see
+the one threshold of the RTL at that phase, not the wire delays of up to 1 ns on each synchronizer that the
+interface's window allows for, and no run varies that phase. A core or APB reset in each cycle around a refused read
+is not swept, and a refused read's data is not checked. A BIST start sooner than the interface allows after a core
+reset or a rise of ``bist_mode``, with ``bist_mode`` falling during that run, leaves March data in the histograms and
+lets READY rise during the run (design review, F1); the interface forbids it, and no run makes it. The quantile walk still learns from the March data while READY is 0 (``path_timeout`` on the release
+1.1 RTL reads 80120000 for path 3 during a run), so the refusal is all that keeps those values from a read.
 
 In the four-state simulator, started from unknown values, every run of this bench fails on the synthesized netlists
 because of the simulator's pessimism, not of the design (``send_ready`` and ``ack_ready`` unknown from cycle 40, or
