=====================================
Four-state BIST run on the netlists
=====================================

The testbench's ``bist`` run, in the four-state simulator from unknown values on the synthesized engine netlist with
the synthesized slice netlist and the kit's cell models (``CELL_MODELS`` of ``mk/checks.mk``, no timing), fails from
cycle 40: ``send_ready`` and ``ack_ready`` are unknown from then to the end, and both BIST runs end at the bound with
``bist_pass`` unknown. The final layout netlists fail in the same way. With the slices as RTL and only the engine as a
netlist, the run that the testbench notes first reported, the same unknown shows later, as ``rtx_valid`` from cycle
805. The RTL passes.

Cause
=====

The bench asserts both resets at time 0, ``rst_n`` for 20 cycles and ``presetn`` for 6 ``pclk`` cycles. The core
logic therefore leaves reset at 23 ns, while the APB side's ``request`` flop is still unknown: the synchronized APB
reset clears it only at the third ``pclk`` edge, at 27.7 ns. The core's request synchronizer and its acknowledge flop
have no reset, so that the acknowledge can follow the request through a core reset, and they carry the same unknown
until 29 and 30 ns. For six cycles the register file's access strobe (request seen and not yet acknowledged) is
unknown, and with it every write strobe and the enable of the configuration clock gate:

.. list-table::
   :header-rows: 1
   :widths: 42 30 28

   * - Cell (synthesized engine netlist)
     - Function
     - Value from 23 ns to 29 ns
   * - ``u_regs.u_apb_slave.request$_DFFE_PP_``
     - ``request`` (pclk side)
     - x until 27.7 ns
   * - ``u_regs.u_reg_file.u_request_sync.sync_out$_DFF_P_``, net ``_03645_``
     - synchronized request
     - x until 29 ns
   * - ``u_regs.u_reg_file.acknowledge$_DFF_P_``, net ``_02498_`` (QN)
     - not acknowledged
     - x until 30 ns
   * - ``_11123_`` (AND2), net ``_03646_``
     - access
     - x
   * - ``_11124_`` (AND3), net ``_03647_``
     - write access (with reset released)
     - x
   * - ``u_regs.u_reg_file.u_config_gate.u_cell`` (ICG), enable ``_03648_``
     - configuration clock
     - x, gated clock x at 24 to 29 ns
   * - ``u_regs.u_reg_file.hist_clear$_DFF_P_``
     - histogram clear pulse
     - x from 24 ns to 30 ns

Every configuration register loads an unknown, and the unknown ``hist_clear`` reaches each slice, whose histogram
clear counter, then ``slice_ready`` (36 ns), the top's ``ports_open`` (38 ns) and the ready outputs (39 ns) turn
unknown and stay so. With RTL slices an unknown ``if`` condition is taken as false, so the slices clear and open as
usual. There the unknown QUANTILE and MARGIN (the bench never writes them) give the first learned timeout of slice 3
at 800 ns, its expiry decision and expiry queue turn unknown, and the merge's queue counts carry it to ``rtx_valid``.

This is the simulator's pessimism, not a register without a defined value. The acknowledge is the synchronized
request one cycle later, and ``request`` cannot rise while the APB side holds ``apb_sel`` low before and during its
reset, as the APB protocol and the bench have it. For ``request`` at 0 the synchronized request is 0. For ``request``
at 1 both flops are 1 by the end of a 16-cycle core reset. The access strobe is 0 either way, and the simulator takes
the one unknown for two independent ones. We gave the ``request`` flop alone a value at power-up, 0 and then 1, until
its own reset clears it: the ``bist`` run then passed on both netlist sets and on the mixed run, with the same BIST
figures as the RTL, and every other run of the bench passed on the synthesized netlists with the flop at 0. From the
simulator's two-state random start, as ``RANDOM_START=1`` in ``tools/tools.mk`` sets it for the RTL, ``bist`` passed on
the synthesized netlists with seeds 1 to 5 and on the final netlists with seeds 1 and 2.

Check
=====

No RTL changes. The project's four-state check (``make check-xprop``, ``make check-xprop-netlist``) now runs two cases
of ``scripts/checks/xprop_tb.sv``. The ``traffic`` case is the check as it was. The ``bist`` case resets the APB side
alone, then applies both resets together at their minimum lengths (16 ``clk`` and 4 ``pclk`` cycles, Imperatriz-RTO
specification, Resets), so the core leaves reset while ``presetn`` is still low, as in the bench. It then runs light
traffic, a BIST run from ``bist_start`` and one from BIST_CTRL, reads BIST_STATUS and both flag registers, ends BIST
mode and runs traffic again, checking every control output in every cycle from the fourth after the core reset. The
APB reset before the joint reset gives ``request`` its value, so the case keeps the core's start from unknowns and
leaves out only the pessimism above. Without it the case fails on the synthesized netlists as the bench does.

``make check-xprop-bad`` still fails on the merge without its queue count reset (both cases), and now also on a copy in
which the collars' fail flags are neither reset nor cleared at a start (``tests/cases/checks/xprop_bist_fail_flag.patch``).
The ``traffic`` case passes on that copy, since no control output reads the flags outside BIST.

Reports
=======

Bench ``bist`` on the synthesized netlists, from unknowns::

    ERROR cycle 40: control output unknown after reset
    BIST_LOG run=bist/1 fault=none macro=- bit=- cycles=10000 status=0000000X fail_lo=xxxxxxxx fail_hi=xxxxxxxx pass=x
    58694 errors
    BENCH FAIL

The same with the ``request`` flop at 0 or 1 at power-up::

    BIST_LOG run=bist/1 fault=none macro=- bit=- cycles=2966 status=00000003 fail_lo=00000000 fail_hi=00000000 pass=1
    BIST_LOG run=bist/2 fault=none macro=- bit=- cycles=2972 status=00000003 fail_lo=00000000 fail_hi=00000000 pass=1
    BENCH PASS

The check on the placed netlists (``CHECK_STAGE=4_place``), on the final netlists and on the RTL gave the same lines::

    check-xprop: PASS, 0 unknown output samples in 4000 cycles (1276 sends, 847 ACKs, 401 requests, 27 APB accesses)
    check-xprop: PASS, bist: 0 unknown output samples in 9049 cycles (2 BIST runs, 2 with bist_pass, 810 sends, 536 ACKs, 234 requests, 10 APB accesses)

The ``bist`` case without the APB reset first, on the synthesized netlists::

    xprop: send_ready is unknown (x) at 35000
    check-xprop: FAIL, bist: 72931 unknown output samples in 23335 cycles

.. list-table::
   :header-rows: 1
   :widths: 36 34 30

   * - Run
     - Sources
     - Result
   * - Bench ``bist``, from unknowns
     - synthesized netlists
     - fail, ready outputs unknown from cycle 40, 58,694 errors
   * - Bench ``bist``, from unknowns
     - final netlists
     - fail, the same
   * - Bench ``bist``, from unknowns
     - synthesized engine, RTL slices
     - fail, ``rtx_valid`` unknown from cycle 805, 15,932 errors
   * - Bench, the other seven runs, from unknowns
     - synthesized netlists
     - fail, ready outputs unknown from cycle 40 (``resets`` 36)
   * - Bench ``bist``, ``request`` at 0 or 1
     - each of the three above
     - pass, 2,966 and 2,972 cycles
   * - Bench, the other seven runs, ``request`` at 0
     - synthesized netlists
     - pass
   * - Bench ``bist``, two-state random start
     - synthesized netlists, seeds 1 to 5
     - pass
   * - Bench ``bist``, two-state random start
     - final netlists, seeds 1 and 2
     - pass
   * - Check before, ``traffic`` only
     - RTL, placed and final netlists
     - pass, no BIST mode and no minimum-length reset
   * - Check after, both cases
     - RTL, synthesized, placed and final netlists
     - pass, 0 unknown samples in 4,000 and 9,049 cycles
   * - ``bist`` case without the APB reset first
     - synthesized netlists / RTL
     - fail, 72,931 unknown samples / pass
   * - ``make check-xprop-bad``
     - two patched RTL copies
     - both fail as required

Not checked
===========

The bench itself is unchanged, so its runs still fail in four states on the netlists from unknowns. The case in which
``apb_sel`` is high while ``presetn`` is low is outside the APB protocol and was not simulated. The netlists of
release 1.1 did not exist yet. The RTL of release 1.1, with its patch applied to a copy, passed both cases. Scan
mode, the other bench runs from a random start, and every run with timing were not run.
