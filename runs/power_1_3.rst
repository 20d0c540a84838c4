Release 1.3: power recovery on new layouts of both levels
==========================================================

Release 1.2 draws 166.9 mW on the sign-off workload, 64.5 mW of it in standard cells, and most of that is clock
(runs/power_1_2.rst): a slice's flops take 4.54 mW at their clock pins while the ring manager's rows change once in
hundreds of cycles. Release 1.3 lays out both levels anew from the release 1.2 sources with clock gates
(specification, Power). Each measure below was judged by sign-off's own power on a routed layout: ``signoff run
... --only power`` on a trial (a probe, in a folder of its own), or the whole sign-off. The stage estimates before
routing stand in runs/power_1_3_stages.rst.

Runs
----

Power in mW at TT on the workload; cells are a slice's power less its 12.83 mW of macros, and the top's cells are the
engine's power less its eight slices. Timing is setup at SS and hold at FF, in ps, from the flow's final stage unless
the sign-off is named.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 10 10 30

   * - Run
     - Change
     - Slice
     - Slice cells
     - Top cells
     - Timing and verdict
   * - 1.2
     - release 1.2 (sign-off of ``rto_slice-eco`` and ``rto_engine-eco2``)
     - 20.35
     - 7.52
     - 4.06
     - SIGNOFF PASS
   * - 1
     - synthesis gates the conditional loads of the release 1.2 RTL (323 gates a slice with the instantiated ones),
       first layout (7d03312)
     - 19.24
     - 6.41
     - not run
     - slice +43.8 / +14.4, top +17.0 / +8.7; probe
   * - 2
     - run 1 with branch roots of ``BUFx4`` in place of ``BUFx12f`` (trial)
     - 19.18
     - 6.35
     - not run
     - slice +25.8 / +13.7; probe
   * - 3
     - RTL patch eco/1.3/10 (ring rows, histogram), spares at placement, the top's crossings by clock (47457e6)
     - 17.61
     - 4.78
     - 4.30
     - SIGNOFF PASS at both levels, engine 145.15 mW; slice +40.0 / +6.8, top +40.9 / +8.4 (sign-off)
   * - 4
     - gates of up to 64 bits and none behind an instantiated gate (trial A)
     - 16.50
     - 3.67
     - 4.11
     - slice +45.3 / +12.1; top -5.9 / +13.3, a west input path of the distributor; probe
   * - 5
     - run 4 with the top's repair after the tree aiming 25 ps past its paths (trial C)
     - as run 4
     - as run 4
     - not run
     - top +35.9 / +12.6
   * - 6
     - runs 4 and 5 taken into the release (2ead56a)
     - 16.50
     - 3.67
     - 4.14
     - slice SIGNOFF PASS (+49.9 / +9.7); top FAIL: port skew 51.4 ps at SS on the gated
       ``u_distributor.slice_ack_tsn[11]`` (at most 50), and ``levels``; CI's floorplan check: 65 merge queue cells
       in the east strip
   * - 7
     - the merge's east-strip registers and the distributor's slice registers left ungated (trial)
     - as run 6
     - as run 6
     - not run
     - top -8.4 / +12.4 on the credit paths; floorplan check passed
   * - 8
     - every distributor register and the merge's east strip left ungated (trial)
     - as run 6
     - as run 6
     - not run
     - top -70.0 / +12.8 on the credit paths
   * - 9
     - only the merge's east strip left ungated, and the routed layout's repair aims 10 ps past its paths (baae768)
     - as run 6
     - as run 6
     - not run
     - top +17.1 / +11.3; sign-off of slack and clocks: setup -6.7 ps on a credit path, port skew passed
   * - 10
     - two buffers ahead of the credit counters' clock pins (trial D)
     - as run 6
     - as run 6
     - not run
     - top +25.2 / +9.6; sign-off of slack and clocks: +5.4 / +11.2 ps, port skew 42.2 ps
   * - 11
     - reset opens the gates of the histogram's background registers (2e13294), and one buffer ahead of the credit
       counters' clock pins in place of two (6b003ab)
     - 16.31
     - 3.48
     - 4.39
     - slice +22.9 / +13.7, top +11.2 / +15.2; sign-off of the top's slack and clocks: +13.7 / +12.6 ps, port skew
       31.3 ps; the project's port skew check fails at SS (68.0 ps, below)
   * - 12
     - the spares' scan enable on the leaves of the enable tree (7748b67), and the port registers balanced against
       the slices' registers on the routed top (9422380)
     - 16.31
     - 3.48
     - 4.24
     - SIGNOFF PASS at both levels (4e8f613), engine 134.69 mW; slice +29.6 / +13.1, top +32.2 / +5.8 (sign-off);
       the project's port skew check 38.4 ps at SS and 25.5 ps at FF

Where the power went
--------------------

A slice's cells by group, from sign-off's power of each instance (``instances.tsv``; the tree is every ``clkbuf``
cell, gates are ``ICG`` cells, hold buffers are ``hold`` cells, and the rest is logic and repair):

.. list-table::
   :header-rows: 1

   * - Group, mW
     - 1.2
     - Run 1
     - Run 3
     - Run 4
     - Run 11
   * - Flops
     - 4.542
     - 2.801
     - 1.160
     - 1.187
     - 1.161
   * - Clock tree
     - 2.083 (118 buffers)
     - 2.474 (520)
     - 2.421 (817)
     - 1.522 (595)
     - 1.352 (490)
   * - Clock gates
     - 0.011 (32)
     - 0.147 (323)
     - 0.244 (583)
     - 0.073 (184)
     - 0.074 (184)
   * - Logic and repair
     - 0.841
     - 0.910
     - 0.879
     - 0.809
     - 0.817
   * - Hold buffers
     - 0.046 (693)
     - 0.078 (1,386)
     - 0.076 (1,241)
     - 0.081 (1,615)
     - 0.081 (1,475)
   * - Cells
     - 7.523
     - 6.409
     - 4.781
     - 3.673
     - 3.485

The top's cells in run 12 (``make power-breakdown-1.3``, whose tree is the traced clock network, the credit
counters' and balance delay cells included): tree 1.585 mW (299 cells), flops 1.695 with the spare flops, gates
0.012 (14), logic, repair and port buffers with the spine repeaters 0.889, hold buffers 0.054 (1,657), 4.235 mW in
all. A slice: tree 1.352 (490), flops 1.156, gates 0.074 (184), logic and repair 0.816, hold buffers 0.083 (1,520),
3.481 mW.

The top's cells in run 11 (power alone on the final layout, ``build/signoff_probe``): tree 1.434 mW (272 buffers,
with the credit counters' delay buffer), flops 1.695, gates 0.013 (14), logic and repair 1.105, hold buffers 0.144
(1,930), 4.390 mW in all, against 1.262, 1.707, 0.003, 1.060 and 0.031 (593) in release 1.2.

Run 1 showed that gating on its own takes the flops' power down by 1.74 mW but gives 0.4 mW back to the tree: every
gate is a sink of the running tree and gets a branch of its own with a ``BUFx12f`` root. Smaller roots (run 2) saved
only 0.06 mW, mostly leakage, so the cost lay in the number of gates. The RTL patch (run 3) put the ring's rows behind
gates (a ring row takes a new value about once in 130 cycles), and a slice's flops then drew a quarter of their
release 1.2 power. But synthesis had split each row into gates of five or six bits, since one ``ICGx1`` drives that
many, so the slice had 583 gates and the always-running tree that feeds them grew to 817 buffers. Allowing 64 bits
behind a gate (run 4) leaves 184 gates, as the layout buffers below each gate anyway, and the tree fell by 0.9 mW.

At the top, the first synthesis put no gate on any core register (design review, Release 1.3 change, P1), and once
its crossings were written by clock it put 224 gates behind the merge queues' own gates, where the clock is already
stopped in most cycles (run 3: 4.30 mW). Without gates behind gates the top's cells took 4.11 mW (run 4). They stay
above release 1.2's 4.06 mW because the slices' insertion delay grew with their gates (about 215 ps at SS against 136
ps on the layouts of run 3), and the top's tree delays its own registers to match: run 4's top has 148 ``BUFx4``
tree buffers against 119 in release 1.2.

Run 4's top missed setup by 5.9 ps on the credit paths from the west pins into the distributor
(``ack_data[1]`` to ``u_distributor.send_credits[1][3]``). The repair after the tree had aimed 10 ps past its paths
and routing took 16 ps. With 25 ps (run 5) the top met setup by 35.9 ps, and the ECO stage had nothing to do.

Run 6 brought two misses of its own. The distributor's registers that drive the spine sat behind a gate, and one of
them was clocked 51.4 ps after the mean of the port registers. And with the merge's output registers behind gates,
placement drew the head entries of queue 3 into the east strip, which the plan keeps for the merge's output stage.
Leaving those registers ungated (runs 7 and 8) showed the cause of the credit paths' misses. The west pins' budget is
set against the mean clock arrival of the top's registers, most of which are the merge queues' behind their own gates,
while the ungated credit counters were clocked 53 ps before that mean in release 1.0 and 70 to 80 ps before it here::

    clock network delay (propagated)   453.3   (the mean, for the input delay of ack_data[0])
    clock network delay (propagated)   373.0   (u_distributor.send_credits[7][3]/CLK)
    slack (VIOLATED)                   -70.0

Their logic from the pins (about 420 ps in release 1.0, 500 ps here, with two hold buffers) leaves no room for that.
Run 9 keeps the distributor gated, as run 6, and leaves only the merge's east strip ungated, which met the flow's
estimate but not sign-off's extraction. Run 10 puts buffers ahead of the credit counters' clock pins, so they are
clocked nearer the mean. Two buffers met timing at sign-off, by 5.4 ps.

The four-state check of the netlists then failed on release 1.3 (``make check-xprop-netlist``): ``rtx_valid`` was
unknown in 3,902 of 4,000 samples. The histogram's background read register (``bp_c_data``) has no reset, and its
enable reads its own value, so an unknown at power-up kept its gate shut for good in simulation; silicon clears it in
one cycle, but the check rightly refuses an unknown that the reset does not clear. The patch now opens both such gates
during reset (run 11), and the check passes in both its cases. The slices' new layout moved the top again: with two
buffers the credit paths' hold repair stood on their setup paths (-14.9 ps), with three more so (-20.7 ps), and one
buffer met both (+11.2 ps, and +13.7 ps at sign-off).

The port skew of the top
------------------------

The project's port skew check on run 11 fails at SS: the top's register ``u_regs.u_reg_file.selected_timeout[20]``
is clocked 68.0 ps before the registers of ``u_slice_2`` that it reads (at most 50 ps), and at FF the worst pair is
28.6 ps (at most 30)::

    top port registers: 1787, clock 358.8 to 434.5 ps, mean 402.9 ps
    skew, top register minus slice register: -68.0 to 30.7 ps, mean -5.7 ps
      low    -68.0 ps  u_regs.u_reg_file.selected_timeout[20]$_DFF_P_ (to u_slice_2)
    port-skew: FAIL, skew 68.0 ps, above 50.0 ps

Sign-off's own port skew (its registers at the top's pins against their mean) passed at 31.3 ps. Below -45 ps stand
the register file's selected timeout, ``hist_clear`` and landed counters, the distributor's ``slice_send_valid``,
the time base's ``time_ahead`` and the BIST and reset landing flops, all ungated and clocked early by the top's tree,
while the configuration registers behind their gate are 30 ps late. A trial that put a ``BUFx4`` ahead of each early
group's clock pins moved the worst pair to ``slice_drained_landed[2]`` (73.6 ps at SS) and the late side to 30.5 ps
at FF; bounds of 10 and 5 ps on the tree's skew gave the same layout as 20. A balance step in the tree stage, which
read the slices' insertion delay from the first entry of their views' table and the registers' arrivals before
placement was legal, found no register more than 4.5 ps early, so it delayed none, and that layout lost 104 ps of
setup; it was not kept, and its disagreement with the check was not traced. The item stays open in
``signoff/pending``; the next step is a balance of the port registers against the slices' insertion delay in the tree
stage, rather than buffers on named groups. Run 12 made that balance on the routed top instead.

The final sign-off runs of release 1.3 (run 8 of ``runs/signoff_clean.rst``) passed every check but two. The slice
failed ``electrical``: the spare groups placed with the layout hang their scan flops' scan enable on the net of the
``scan_en`` port's own input buffer, a ``BUFx2``, beside the root of the scan enable tree, and on the final layout 11
of them see 0.404 ns of slew at SS (at most 0.32). The top failed only ``levels``, which follows the slice. The
engine's mutant draw put one mutant on a new enable, the histogram's stage C enable inverted in ``u_slice_4``, and
the locked bench did not catch it.

Run 12: the spares' scan enable and the port balance
----------------------------------------------------

The slice's spare scan flops took ``scan_en`` when their groups were placed, ahead of the port buffer and the repair
that turned that net into the root of the scan enable tree. After the placement repair each spare scan flop now takes
the net that drives the scan enable of the functional scan flop nearest to it (``flow/spares.tcl``,
``spares_join_scan_enable``; any such net carries ``scan_en`` in its own sense). The slice's placement log::

    spares: 8 scan flops take the nearest scan enable leaf, at most 11.7 um away

On the routed slice the router's timer reads 27 ps of slew at ``spare_3_SDFF_0/SE`` at SS, where run 11 read 198 ps
(sign-off read 0.404 ns there). Sign-off's ``electrical`` check of ``rto_slice-r13`` passes, its worst slew at SS
0.19 ns at a logic cell. The spare check still passes on both levels (8 and 47 complete groups, the scan flops on
chains and their enable traced to ``scan_en`` through the tree), and its three bad layouts fail.

The ECO stage of the top now balances its port registers against the slices' registers before its repair
(``flow/port_balance.tcl``, set by ``cfg(port_balance)`` for the top of release 1.3). On the extracted layout it reads
each slice's register clock as the arrival at its clock pin plus its view's clock tree path at the pin's slew (late
at SS, early at FF), and the clock of each top register whose paths reach a slice pin in function mode, as the
project's port skew check does. Leaf groups whose registers lie more than 80% of the bound early (40 ps at SS, 24 ps
at FF) get a ``BUFx2`` ahead of their clock pins, in up to two stages, as long as their late side stays within the
same share. Registers that are late are left as they are and only reported. On run 11's layout, loaded in the timer
with the step applied in memory, it read the same figures as the check (-68.0 to +30.7 ps at SS) and brought the low
side to -39.7 ps with 18 cells.

The slice's new views made the top's synthesis and layout run again (synthesis reads the slice's timing view), and
the new top came out differently: its slices' registers are clocked at 415.1 to 426.0 ps at SS, where run 11's were
at 396.2 to 426.8 ps. The step's log on that layout (``8_eco.log``)::

    port balance before: 1787 registers, skew at SS -40.2 to 22.4 ps, at FF -4.0 to 25.6 ps
    port balance: a BUFx2_ASAP7_75t_SL stage adds 21.4 ps at SS and 10.8 ps at FF
    port balance: stage 1, 1 leaf groups delayed (0 held by their late side)
    port balance: stage 2, 1 leaf groups delayed (0 held by their late side)
    port balance after: 1787 registers, skew at SS -38.3 to 22.4 ps, at FF -2.8 to 25.6 ps

So most of the gain came with the new layout of the top, and the step moved three registers of the distributor
(slice 2's ACK credit return, ACK valid and send valid). The project's check on the final layout::

    corner SS
    skew, top register minus slice register: -38.4 to 22.7 ps, mean -0.6 ps
      low    -38.4 ps  u_time_base.time_ahead[5]$_DFF_P_ (from u_slice_2)
    port-skew: PASS, skew 38.4 ps, at most 50.0 ps
    corner FF
    skew, top register minus slice register: -3.0 to 25.5 ps, mean 10.1 ps
      high    25.5 ps  u_distributor.slice_ack_stamp[11]$_DFFE_PP_ (from u_slice_4)
    port-skew: PASS, skew 25.5 ps, at most 30.0 ps

The late side at FF, 25.5 ps against 30, is a register behind a gate, which the step does not move. Sign-off of both
configurations then passed (run 9 of ``runs/signoff_clean.rst`` repeats them from a clean checkout)::

    SIGNOFF PASS rto_slice-r13: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rto_engine-r13: 30 passed; not applicable: antenna, rebuilt, faults, record

    hold/func/FF pass 0.005846 ns (at least 0), send_data[12] to u_distributor.slice_send_tsn[4]$_DFFE_PP_/D
    port_skew/func/SS/clk pass 0.032205 ns (at most 0.05), u_distributor.ack_credits[6][2]$_DFF_P_/CLK at 0.4391, mean 0.4069

The top's hold margin is thin: 5.8 ps at sign-off on the west inputs into the distributor's gated send registers,
which the ECO repairs to its 5 ps margin, and 2.1 ps on the same path in flat timing, where the input's clock
reference is the mean over both levels.

Mutants that the locked bench lets through
-------------------------------------------

The bench is locked for release 1.3, so a surviving mutant cannot get a better bench test. Four of the survivors lie
in the two units that ``make prove-r13-units`` proves equal to release 1.2, and so does the enable that the design
review's P6 found untested when held closed. ``make prove-r13-mutants`` applies each to a copy of the release 1.3
source, one line changed, and runs the proof against release 1.2 on a copy of the miter that asserts only the unit's
outputs. A proof that fails shows the change at the unit's ports; the ring row's enable held open, which sign-off
proved equivalent in the slice's draw, must pass, and a held-closed register is modelled as keeping an arbitrary
power-up value, with the unchanged source run through the same steps as a control. Run 12's results (PDR, about 15
minutes in all)::

    prove-r13-mutants: ring_pending_bit reaches the outputs: caught
    prove-r13-mutants: histogram_sp_b_hot reaches the outputs: caught
    prove-r13-mutants: histogram_bg_e_closed reaches the outputs: caught
    prove-r13-mutants: histogram_walk_accept reaches the outputs: caught
    prove-r13-mutants: ring_row_open leaves the outputs as they are: equivalent
    prove-r13-mutants: histogram_setundef the unchanged source passes with the same steps

The four failing proofs end at steps 9, 8, 12 and 2 (in 283, 27, 66 and 3 seconds). The four are the engine draw's stage C enable of the histogram inverted (``|sp_b_hot``, mutant 111 of
``rto_engine-r13``), the P6 enable ``|bg_d_hot`` held closed, and the slice draw's ring compare bit of
``pending_cleared`` (mutant 31) and the histogram's ``~sweep_active`` term of ``walk_accept`` held at 1 (mutant 95).
Each changes an output within 2 to 12 cycles of some input sequence, so they are real faults that the locked bench
does not reach, and the unit proof is the project's check that does. ``make prove-r13-mutants-bad`` counts the
equivalent ring row mutant among those to be caught, and the target fails. The other survivors lie outside these
units (macro read enables, the BIST sequencer's March step, a collar's test write enable, the top's drained flag and
the ACK queue shift that release 1.2 proves unreachable) and were not run through a proof here.

What was not done
-----------------

- The top's RTL is as in release 1.2 (design review, P10): its counters and BIST controller keep their multiplexers,
  since their enables hold the core reset behind the test-mode bypass.
- Sizing and threshold-voltage recovery after routing were not tried. Leakage is under 0.05 mW of a slice's cells
  at TT in every run above, so threshold voltage could recover at most that, and sizing was left as repair made it.
- Hold buffers doubled in number (1,520 in a slice of run 12 against 693, 1,657 at the top against 593), because
  the gates add skew between branches, but they draw 0.08 mW in a slice. Fewer of them would save area rather than
  power.
- The top's tree was not rebuilt for power: its share rests on the slices' insertion delay.
