Engine setup on the statistics counters
=======================================

After the change to the M5 to M8 supply vias the engine was laid out again from its power grid, and the sign-off
command failed setup at SS on six endpoints in the register file:

.. code-block:: text

   FAIL  slack   52 of 54 items passed
         fail setup/func/SS: -0.021714 ns (at least 0), u_regs.u_reg_file.acked_step[0]$_DFF_P_/QN to
              u_regs.u_reg_file.acked_count[26]$_DFF_P_/D; 6 of 6843 endpoints miss, by 0.08247 ns in all

Cause
-----

The failing paths run from the step registers of the acknowledge, expiry and stale counters to the counters
themselves, through the increment logic and eight hold buffers of 30 to 41 ps each at SS. On the routed layout
the launching flop is clocked at 299.0 ps by clkbuf_leaf_49_clk, and acked_count[26] at 261.9 ps by
clkbuf_leaf_11_clk, at the end of the tree's long branch to the east edge (clkbuf_leaf_7_clk, clkbuf_6_0__f_clk).
The counter flops sit there, at x = 265 um, while their step registers sit at x = 133 um.

The hold buffers came from the repair at global route. Its estimate of that branch was far slower than the
extracted one, so the capture clock of acked_count[26] was seen late:

.. list-table::
   :header-rows: 1

   * - Clock arrival at acked_count[26], FF
     - Global route
     - Routed and extracted
   * - Capture (clkbuf_leaf_11_clk)
     - 309.6 ps
     - 210.3 ps
   * - Worst hold slack into its D pin
     - -43.4 ps before repair
     - 131.9 ps with the buffers

Repair then padded the counters' D paths for a hold miss that the routed layout does not have. On the routed
layout the same buffers cost setup, and the ECO round's repair does not take buffers out, so it resized the rest of
the path and stopped at -18.5 ps.

Change
------

The ECO stage now takes hold buffers off the failing setup paths before it repairs setup. A buffer goes where the
hold slack through it, less its delay at SS, stays at least ``cfg(eco_hold_keep)`` (10 ps) above the ECO's hold
margin of 5 ps. Since the SS delay overstates the FF one and slack is read again after each removal, hold on those paths
stays above 15 ps. The hold repair that follows still runs with its margin. Only the engine sets
``cfg(eco_hold_keep)``, so the slice's ECO is unchanged. The engine was rebuilt from its ECO stage. Earlier stages
ran again by their digests and gave the same results (route -31.5 ps setup, 4.7 ps hold at FF).

The stage took 50 hold buffers off 22 paths, and the hold repair added 23 elsewhere for the 4.7 ps hold miss at FF.
Detailed routing after the ECO ended with no violations.

.. code-block:: text

   8_eco_before: func_SS setup -31.5 (TNS -187.0) hold 18.8 (TNS 0.0), func_FF ... hold 4.7 (TNS 0.0)
   eco: 50 hold buffers off 22 failing setup paths, setup 15.4 ps, hold 4.7 ps
   8_eco: func_SS setup 15.4 (TNS 0.0) hold 34.7 (TNS 0.0), func_FF ... hold 10.0 (TNS 0.0)
   9_final: func_SS setup 15.3 (TNS 0.0) hold 34.6 (TNS 0.0), func_FF ... hold 10.0 (TNS 0.0)

acked_count[26] now has 225.7 ps of setup slack at SS and 57.4 ps of hold slack at FF. expired_count[0] and
stale_count[0] have 360.1 and 350.6 ps of setup and 30.2 and 41.9 ps of hold. The worst setup path is now from the
ack_data[1] port into u_distributor.send_credits.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - Setup at SS, flow (ECO stage)
     - -18.5 ps (TNS -59.0 ps)
     - 15.3 ps
   * - Hold at FF, flow
     - 10.0 ps
     - 10.0 ps
   * - Setup at SS, sign-off
     - -21.7 ps, 6 endpoints
     - 16.9 ps
   * - Hold, sign-off
     - 2.8 ps (before the via change)
     - 12.3 ps
   * - Flat timing, worst setup / hold
     - not run
     - 16.6 ps (SS) / 12.2 ps (FF), every mode met
   * - Hold buffers in the engine
     - 877
     - 828

``--only slack,clocks,electrical,routing --out build/signoff/engine_fix``:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 116 s
   PASS  slack        54 of 54 items passed, 117 s
   PASS  routing      6 of 6 items passed, 172 s
   PASS  clocks       24 of 24 items passed, 240 s
   figures: wire_length_um=4.4014e+05 period_ns=1 setup_slack_ns=0.016901 hold_slack_ns=0.012275

The whole run, ``signoff run signoff/rto_engine.toml -j 8 --record``, took 30 minutes (drc 1817 s, mutants 1503 s)
and passed, with its figures written to the sign-off record:

.. code-block:: text

   PASS  drc     3 of 3 items passed, 1817 s (234 of 1166 windows)
   PASS  lvs     7 of 7 items passed
   PASS  ir      2 of 2 items passed
   PASS  slack   54 of 54 items passed
   figures: ... cell_area_um2=2843.5 wire_length_um=4.4014e+05 power_mw=166.77 period_ns=1 setup_slack_ns=0.016901
            hold_slack_ns=0.012275 ...
   SIGNOFF PASS rto_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The slice's build folder and GDS were left as they were, and the engine's GDS was streamed again with the
slice's GDS unchanged.

Open points
-----------

The clock tree's branch to the east edge is still unbalanced, and the global route still prices it about 100 ps
slower than extraction does. Hold repair at that stage therefore keeps buffering against a late capture clock
there, and the ECO stage now takes the surplus back out.
