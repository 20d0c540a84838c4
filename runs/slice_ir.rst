Slice IR drop at the macro clock buffers
========================================

The whole sign-off of the routed slice failed its share of the static drop (1% of the supply in the slice, the rest
at the top):

.. code-block:: text

   FAIL  ir   drop/VDD: 1.0559 % (at most 1), 7.39 mV at clkbuf_macro_4 (10.8, 35.91)
              drop/VSS: 1.1684 % (at most 1), 8.18 mV at clkbuf_macro_4 (10.8, 36.18)

Cause
-----

Away from the eight macro clock buffers no pin dropped more than 3.0 mV. The buffers are the BUFx12f cells that
drive each macro's two clock pins, and at 32 uW (45 uA) each they draw the most current of any cell in the slice. The
tree step put each one at its macro's clock pins, which face the channel between a pair of macros, so every buffer
stood at one end of a channel. The rails there are 18 nm wide and reach a strap only in the middle of the channel.

The current report of the sign-off run shows the path for clkbuf_macro_4, east of ring bank 0. Channel 0 (x = 9.45
to 19.55 um) is crossed by one strap pair only, at x = 14.9 and 15.1 um; the pair at 8.9 and 9.1 um lies in bank 0's
halo, where no rows run, and pdngen stops it at the halo's top. The buffer's current ran 4.2 um east along the rails
(18 uA on M1, 27 uA on M2) to the M2 to M5 stack at x = 15.07 um, which carried 91 uA:

.. code-block:: text

   M1,10.9800,35.9100,M1,11.1960,35.9100,1.821e-05
   M2,10.9800,35.9100,M2,11.1960,35.9100,2.721e-05
   ...
   M2,15.0720,35.9100,M3,15.0720,35.9100,9.107e-05

That is about 5.3 mV in the rails and 1.8 mV in the stack (three V2, two V3 and two V4 cuts). The strap itself has a
supply pin at that height. The other buffers sat 2.8 to 3.6 um from their strap and dropped 4.2 to 5.9 mV.

Fix
---

The clock tree step now places each macro clock buffer across the strap pair nearest to its macro's clock pins,
chosen among the M5 straps that lie outside every macro and its halo, and lets detailed placement legalize it there.
The buffers now stand 1.4 to 6.6 um from their macro pins. Both buffers of channel 0 share the one pair in its
middle, on the same row. Timing hardly moved, and the ECO stage again found nothing to change.

Results
-------

``signoff run signoff/rto_slice.toml --only ir,grid,power --out build/signoff/slice_ir`` and
``--only slack,clocks,electrical,routing --out build/signoff/slice_timing`` on the new layout:

.. code-block:: text

   PASS  ir   drop/VDD: 0.39271 % (at most 1), 2.75 mV at clkbuf_macro_4 (14.472, 35.91)
              drop/VSS: 0.50171 % (at most 1), 3.51 mV at _21224_ (14.499, 36.18)

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Drop VDD
     - 7.39 mV (1.06%)
     - 2.75 mV (0.39%)
   * - Drop VSS
     - 8.18 mV (1.17%)
     - 3.51 mV (0.50%)
   * - Power
     - 20.35 mW
     - 20.32 mW
   * - Setup SS
     - 56.7 ps
     - 56.0 ps
   * - Hold FF
     - 14.4 ps
     - 13.9 ps
   * - Clock skew
     - 15.1 ps
     - 13.8 ps
   * - Port skew
     - 8.2 ps
     - 7.3 ps
   * - Clock slew (TT)
     - 34.7 ps
     - 34.5 ps
   * - Router violations
     - 0
     - 0
   * - Gcell edges over capacity at global route
     - 3
     - 6

The slice keeps 0.5% of its 1% share, which leaves room for the drop in the top's mesh, since the two add. Grid,
power, slack, clocks, electrical and routing passed. The macro power is the specification's estimate, so the drop is
an estimate too.
