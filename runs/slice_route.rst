Slice clock tree and route
==========================

The slice goes from placement through the clock tree, global and detailed route, an ECO round, fill, GDS and its
three timing views in about 2.5 minutes on 8 threads. After the tree every stage times the func, shift and bist modes
at SS and FF together, and the port budgets count from the registers' mean clock arrival.

Macro clock pins
----------------

The SRAM clock pins are taken off the net before the tree is built and put back afterwards. Hung straight on the
nearest register leaf, two macros loaded one leaf with 100 fF and its registers arrived 60 ps late:

.. code-block:: text

   69.24  206.74 latency
          137.50 skew          (macro rclk at 206.7 ps, registers at about 140 ps)

A copy of the nearest leaf buffer, fed from the same net, then drove each macro's two pins, but the leaf was a BUFx4
and the macro still came 25 ps behind its registers with a 67 ps slew. Each macro now gets a BUFx12f of its own beside
its pins, fed from the net of the nearest leaf. Setup after the tree rose from 10 to 38 ps, and fewer hold buffers
were needed.

Macro pins on tracks
--------------------

The first detailed route stopped at once: none of the 1,490 macro pins had an access point. The macro row stood at
the core edge (y = 0.27 um), while the macro pins are 0.048 um apart and reach the M4 tracks only when the macro's
origin is a multiple of 0.048 um. Raising the row to 0.288 um routed, but left the macros 0.018 um off the core edge,
which the floorplan check refuses. The south margin is now 2.16 um, a multiple of both the row height and the M4
pitch, so the row is flush with the core edge and on the tracks. The slice grew from 91.0 to 92.1 um in height. The
detailed route then took 6 s instead of 47 s, and global route ended with 3 edges over the adjusted capacity instead
of 10.

The slice's supply pins were also drawn at every M8 site along each M5 strap, including sites where the strap stops
short of a macro halo, and the router reported seven ports with no metal under them. Those sites are now skipped.

Parasitics
----------

The first routed figures were read without wires: the extraction had not reached the timer, which takes it only
through a SPEF. Every routed stage now writes the SPEF and reads it back. With real parasitics, setup at global route
was within 5 to 10 ps of the routed figure.

Scan shift and port buffers
---------------------------

A run of ``signoff --only slack,electrical,clocks`` on that layout failed two checks. Hold in shift mode missed by
32 ps at SS from scan_en to the SE pins, which function mode's case analysis hides from repair, and eight inputs
reached logic without a buffer. The flow now times all three modes as scenes, and placement puts a buffer on every
port (buffer_ports, and insert_buffer for the inputs that case analysis holds). The next run passed all three groups.

The top then missed by 68 ps on the chain outputs, which its SDC times at 1 GHz in function mode: the slice's chain
ends met their own 35% budget with 230 ps to spare through INVx1 repeaters, and the top route to the south pins takes
about 130 ps. The repair steps of the slice now aim the scan_out ports at 75% of the period, and the timing reports
and views keep the slice's own budget.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
     - Area (um2)
   * - Placement
     - 38.3 (ideal clock)
     -
     -
     - 5,577
   * - Clock tree and repair
     - 32.8
     - 35.1
     - 12.8
     - 5,663
   * - Global route
     - 26.6
     - 35.7
     - 15.0
     - 5,689
   * - Detailed route, extracted
     - 51.2
     - 35.9
     - 11.7
     - 5,689
   * - ECO
     - no change
     -
     -
     -

Area includes the eight macros (2,060 um2), and utilization is 55% of a 116.5 x 88.8 um core. The tree has 109
buffers in 4 levels, with 131 to 140 ps of latency and 46 ps of slew at the registers at SS as the tree builder
reports them. Global route ends with 3 gcell edges one track over the adjusted capacity, all with free tracks, at the
mouth of a histogram channel; usage is 19.9% on M2, 32.0% on M3, 37.6% on M4 and 25.0% on M5. Detailed routing uses
M2 to M5 and ends with no violations. The ECO stage found setup and hold within its margins and changed nothing.

Sign-off
--------

``signoff run signoff/rto_slice.toml --only slack,electrical,clocks``, on the layouts before and after the scan_out
change (both with the row at 0.288 um):

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        54 of 54 items passed
   PASS  clocks       15 of 15 items passed
   before: setup_slack_ns=0.040692 hold_slack_ns=0.01091 clock_skew_ns=0.01413 port_skew_ns=0.00788 clock_slew_ps=31.6
   after:  setup_slack_ns=0.059252 hold_slack_ns=0.01171 clock_skew_ns=0.01414 port_skew_ns=0.00752 clock_slew_ps=31.8

The clock latency read 126 ps at SS, 96 at TT and 80 at FF.

A whole ``signoff run signoff/rto_slice.toml`` on the final layout (flush macro row) ended in SIGNOFF FAIL, with 24
groups passed. Timing, clocks, electrical, routing, placement, grid, drc, lvs, equivalence and gate simulation passed
(setup 56.7 ps, hold 14.4 ps, clock skew 15 ps, latency 121 ps, clock slew 34.7 ps at TT, no router markers). These
failed:

.. code-block:: text

   FAIL  ir         drop/VDD: 1.0559 % (at most 1), 7.39 mV at clkbuf_macro_4 (10.8, 35.91)
                    drop/VSS: 1.1684 % (at most 1), 8.18 mV at clkbuf_macro_4 (10.8, 36.18)
   FAIL  structure  1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
   FAIL  mutants    76.667 % (at least 85), 23 of 30 caught
   ERROR record     runs/signoff.csv has no row for rto_slice

The worst drop is just above ring bank 0, at the west edge, where the M5 strap stops short of the macro's halo and
the rails reach a supply pin only further away. The other three are not the layout's.

Not checked
-----------

The drop above the macros is not mended yet. The SRAM paths rest on the
typical-only macro views with a 10% derate, so their figures are estimates. The ECO stage's repair branch ran only at
the top.
