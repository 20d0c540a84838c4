Engine sign-off on the final slice
==================================

The engine was rebuilt from synthesis around the slice's final views (the slice with its macro clock buffers on the
straps, see the run record on the slice IR drop) and taken through the sign-off command for the first time. Two
faults of the layout flow showed up, and one of the configuration.

Slew on test_mode
-----------------

A run of ``--only slack,clocks,electrical,routing,placement,grid,macros`` failed electrical in every mode and corner:

.. code-block:: text

   FAIL  electrical   10 of 19 items passed
         fail slew/func/SS: 13 pins over; worst u_slice_7/test_mode 1.006 ns (at most 0.3199), u_slice_3/test_mode 1.006 ns

One BUFx2 port buffer drove test_mode across the die to all eight slices and the reset bypass. Case analysis holds
test_mode in every mode (0 in function and memory test, 1 in scan shift), and repair passes over a constant net, so
no stage had ever buffered it. The placement stage now lifts the case analysis of the pins that
``cfg(static_inputs)`` names (test_mode at the top, none in the slice) while it repairs the design, and sets it again
afterwards. Electrical then passed with 19 of 19 items. The slice's placement ran again and gave the same database.

Mirrored slices in the merged GDS
---------------------------------

The first whole run failed lvs on the merged GDS:

.. code-block:: text

   FAIL  lvs   1 of 3 items passed
         fail gds/cells: 8 cells differ between the GDS and the database: u_slice_4 (rto_slice) is not at its
              place in the GDS, ... only the GDS has a rto_slice at 14.016 118.070 um and 3 more

The top row of slices stood 92.07 um (one slice height) low, over the bottom row. The stream's log held the cause:

.. code-block:: text

   Warning: Macro not found in LEF file: rto_slice - creating dummy macro (line=108872, cell=, file=9_final.def)

The Makefile passed the slice's LEF by a relative path, which KLayout's reader takes from another folder, so the
macro had no size and a mirrored instance was placed as if it had no height. The GDS script now makes every LEF path
absolute and stops when a LEF file is missing; given a LEF that does not exist, it printed
``gds: no LEF file /nonexistent/rto_slice.lef`` and exited with 1. With the slice's LEF read, the top row stands at
118.07 to 210.14 um and lvs passed with 7 of 7 items.

Structure
---------

Structure failed on 55 record inputs without a load and four constant request bits (rtx_data[47:44]). These follow
the interface's record formats and are a matter of the configuration's allowances, not of the layout.

Supply vias of the M8 mesh
--------------------------

With the slices in place, ``--only lvs,drc,levels`` passed lvs and levels (the slice's run says PASS on the same GDS)
and failed drc on the top's M5 to M8 stacks, in the strips and channels and over the slices' pin sites:

.. code-block:: text

   FAIL  drc   3 of 5 items passed
         fail rule/M6.W.2: 718 of 'Max. vertical width of M6 : 640nm' at (258.91, 12.70) in rto_engine ...
         fail rule/V6.S.1-2-3: 24109 of 'Min. spacing between V6 : 45nm' at (265.02, 17.81) in rto_engine ...

pdngen built each stack under a 1.0 um M8 strap as 15 rows of two cuts at a 0.066 um pitch, so the V6 cuts stood
34 nm apart and the M6 landing was 0.98 um tall (0.65 um at the slices' 0.7 um pin sites). Both M5 to M8 connects
now take a 0.078 um cut pitch and at most six rows, which gives one column of six cuts and a 0.44 um landing. The
grid's other connects are unchanged.

The engine then ran again from its power grid. The grid's new vias moved the placement, and the routed top now
misses setup at SS by 18.5 ps (TNS -59.6 ps) on the statistics counters of the register file (acked_count,
expired_count, stale_count), whose increment paths pass eight hold buffers and meet a capture clock 37 ps early.
The ECO round took the miss from -31.5 to -18.5 ps and stopped there.

``--only drc,lvs,slack,ir,power --out build/signoff/engine_vias`` on that layout:

.. code-block:: text

   PASS  drc     3 of 3 items passed (234 of 1166 windows)
   PASS  lvs     7 of 7 items passed
   PASS  ir      2 of 2 items passed (VDD 1.22%, VSS 0.94%)
   PASS  power   4 of 4 items passed (166.8 mW)
   FAIL  slack   52 of 54 items passed
         fail setup/func/SS: -0.021714 ns (at least 0), u_regs.u_reg_file.acked_step[0]$_DFF_P_/QN to
              u_regs.u_reg_file.acked_count[26]$_DFF_P_/D; 6 of 6843 endpoints miss, by 0.08247 ns in all

The setup miss on the counters is open, as are clocks, electrical, routing and flat timing on this layout, which
were not run again.

Results
-------

Figures of the passing groups, on the layout before the via change:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - Setup, SS
     - 19.5 ps
   * - Hold, FF
     - 2.8 ps
   * - Clock skew / port skew
     - 60.3 ps / 38.6 ps
   * - Clock slew
     - 31.9 ps
   * - IR drop of the top, VDD / VSS
     - 1.42% / 1.04% (at most 2%), worst at clkbuf_6_0__f_clk (12.69, 59.13)
   * - Power
     - 166 mW
   * - Flat timing, worst setup / hold
     - 10.6 ps (SS) / 2.2 ps (FF), every mode met

The top's drop adds to the slice's 0.50% for 1.92% in all, within the 3% per rail. Its worst point is again a
large clock buffer, at the east edge of the west strip next to slice 0. Placement, grid, routing, macros, electrical,
slack, clocks, power, ir, bench, coverage, mutants, gatesim, equiv, rtl, design, crossings, corners, parasitics,
sdc, constrained and exceptions passed in the whole run.

The hold margin is thin at both the top and flat (2.8 and 2.2 ps at FF).
