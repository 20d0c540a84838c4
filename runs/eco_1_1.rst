=======================================
Release 1.1 ECO on the 1.0 databases
=======================================

Release 1.1 adds the retransmit port telemetry at the top and spare cell groups at both levels, as an engineering
change on the final databases of release 1.0 (specification, Engineering changes). Each level's ECO stage starts
from its 1.0 ``9_final.odb`` (``make eco-layout``, ``mk/eco.mk``). The figures below come from the stage logs
(``report_stage``, the flow's own extraction) and from sign-off runs with ``--only``. The whole sign-off runs are in
``runs/signoff_clean.rst``.

Slice
=====

The slice gets six spare groups (84 cells) beside the ring manager, the head scanner and the quantile unit and where
the cover needs them. The worst cell stands 42.9 um from its nearest complete group. Each spare flop joins the nearest
ungated leaf directly, 0.6 to 7.4 um from its leaf's nearest flop. The first detailed route left 5 M2 spacing
violations and the second none. The sign-off run of ``rto_slice-eco`` passed ``frozen`` with 0 cells moved or
removed, 16 nets rerouted and the six spare flops as the only clock-tree changes.

.. list-table::
   :header-rows: 1

   * - Slice, SS setup / FF hold (ps)
     - 1.0 final
     - ECO final
   * - Flow's extraction
     - 42.4 / 14.2
     - 43.6 / 14.7
   * - Sign-off (``rto_slice-eco``)
     - 48.0 / 14.1
     - 49.1 / 14.4

Top
===

The synthesized patch (``flow/eco_patch.py``) holds 107 registers and 227 gates. The patch of the read data and the
error decode adds 84 gates. Nine layouts were needed before sign-off's timing, clock and frozen checks passed. Each
fix below went into the next layout.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Run
     - What was seen
     - Fix
   * - 1
     - ``repair_design`` on global-route estimates found 18,823 nets of 1.0 over their limits, added 8,455 buffers and
       resized 1,519 start cells. The run was stopped.
     - The repairs see every start cell and every routed net of 1.0 as untouchable (dont-touch), so they work on
       new nets and cells only.
   * - 2
     - Setup -399.2 ps at SS after routing. The read-data and select gates had been placed at the mean of their
       pins and legalized up to 70 um apart, and one path zig-zagged through 20 repeaters.
     - Each term gate starts where it is used: the address decode beside the held address, the access and select
       logic beside the request synchronizer, each bit's gates beside its response flop.
   * - 3
     - Met (setup +11.4 ps, hold +7.6 ps) without spares. The path ``halve_count[0]`` to ``halve_count[31]`` of 1.0
       lost 8.6 ps, because its launch leaf took new flops and clocked 8.8 ps later.
     - Leaves whose sinks are near the setup or hold margin count as further away.
   * - 4
     - With spares, hold -12.7 ps at FF on 1.0 paths into ``sent_count[0]``, whose leaf now carried new flops and a
       spare flop.
     - Hold rounds on the routed database: only the data nets of the ends below 5 ps are opened for the repair.
   * - 5
     - After fill, setup -3.6 ps from ``rtx_ready`` to the age taps. The 24-bit select behind ``rtx_ready`` and the
       hold delay that its zero minimum input delay calls for did not fit in the 450 ps input budget together.
     - RTL: ``rtx_ready`` reaches only the held and moved taps; the age tap takes the field as it stands, and the
       step zeroes it unless the moved tap is set (specification, Retransmit port telemetry).
   * - 6
     - Sign-off ``clocks`` failed. Port skew 80.4 ps at ``rtx_moved_tap`` (at most 50), and clock slew 317.7 ps at TT
       at ``rtx_held_count[28]`` (at most 60), which had hung on a leaf 300 um away once the near ones were full.
     - The held and moved taps share the leaf of the ``rtx`` output register; a leaf takes up to four new loads.
   * - 7
     - Clock slew 198.6 ps at TT at ``spare_34_DFF_0``, 61 pins over 60 ps.
     - A spare flop far from its leaf gets a clock buffer beside the leaf.
   * - 8
     - Clock slew 108.4 ps at TT, 35 pins over, among them sinks of 1.0 (``u_merge.read_pointer[6][1]`` at 60.9 ps):
       the 1.0 leaves are near the limit, and four loads on one are too many.
     - No new or spare flop loads a leaf directly: each group of up to twelve new flops, and each spare flop, has a
       clock buffer of its own fed from the nearest ungated leaf.
   * - 9
     - Sign-off ``frozen``, ``equiv``, ``electrical``, ``slack`` and ``clocks`` pass.
     -

Sign-off lines of run 9 (``signoff run signoff/rto_engine_eco.toml --only frozen,slack,electrical,clocks,equiv``)::

    PASS  frozen       5 of 5 items passed, 51 s
            note: clock_tree: frozen.except allows 192 changes
    PASS  equiv        6 of 6 items passed, 57 s
    PASS  electrical   19 of 19 items passed, 96 s
    PASS  slack        54 of 54 items passed, 96 s
    PASS  clocks       24 of 24 items passed, 201 s
    figures: period_ns=1 setup_slack_ns=0.014715 hold_slack_ns=0.009589

.. list-table::
   :header-rows: 1

   * - Top
     - 1.0 final
     - ECO final (run 9)
   * - Setup at SS, sign-off (ps)
     - 17.2
     - 14.7
   * - Hold at FF, sign-off (ps)
     - 13.8
     - 9.6
   * - Cells added / moved / removed / resized (sign-off ``frozen``)
     -
     - 1,492 / 0 / 0 / 0
   * - Nets rerouted (sign-off ``frozen``)
     -
     - 1,252

The 1,529 cells that the final DEF has beyond the 1.0 one (fill aside) are 107 registers, 227 gates of the patch,
84 read-data and error gates, 48 clock buffers (11 for the new flops, 37 for the spare flops), 518 spare cells in 37
groups, 526 repeaters and 19 hold buffers. The repeaters come mostly from the wires of the new counters to the
response flops 120 um west and from the 25 tap-to-step wires of about 300 um, where the router's rule for wires over
the hardened slices asks for sharp edges. The reference pin of the port budgets is the register nearest the mean
clock arrival; the new flops move that mean, and the input paths of 1.0 (``ack_data`` to the distributor's credits)
lost about 11 ps in the flow's timing for that reason alone.

Not checked here: the four-state and scan checks on the ECO netlists, and flat timing, which the whole run covers.
