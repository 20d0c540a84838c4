The top's clock: a trunk against the tree
=========================================

The plan has ``clk`` run from the south pin up the middle channel to a trunk along the spine, which feeds the eight
slice clock pins and the strips' registers, with the slices' insertion delay allowed for. The flow had built one
tree with the tree builder instead. That tree read 60.3 ps of clock skew in the engine's sign-off, and hold repair at
global route added 877 buffers, 50 of which the ECO took out again. We built the trunk as a stage script
(``flow/clock_trunk.tcl``, which finds the slice pins, registers and clock gates by query) and compared two forms of it
with the tree, on the same slice and the same floorplan.

What is measured
----------------

Sign-off gives no figure for the skew that matters at the spine: between a top register that talks to a slice and the
slice's registers, which are clocked at the slice pin's arrival plus the slice's own insertion delay from its timing
view (about 136 ps at SS and 66 ps at FF). ``make check-port-skew`` measures it on the routed engine with its
parasitics, for the 1,787 top registers at the far end of the worst path through each slice pin, at SS (late
arrivals) and FF (early arrivals). The other figures are the flow's own timing and the count of hold buffers in the
final netlist.

The forms
---------

Taps. The trunk (root at the pin, centre of the spine, one buffer for each half) drove one buffer for each column of
slice pins and seven register taps: one beside each column buffer, one in each of the west, east and south strips.
Each register or clock gate went to its nearest tap, and the tree builder built trees below the taps, the nine clock
gates and ``pclk``. It does not balance separate trees against each other, and the gated trees of the merge queues
came out 117 to 206 ps deep against 62 to 79 ps for the taps' trees:

.. code-block:: text

   "clknet_trunk_tap_west_strip"  Latency 73.4 - 78.5 ps, skew 5.1 ps
   "clknet_trunk_tap_register_1"  Latency 63.7 - 65.2 ps, skew 1.5 ps
   "_03430_"                      Latency 203.2 - 206.2 ps, skew 3.0 ps      (behind a merge queue's gate)
   5_cts_tree: func_SS setup -73.1 (TNS -2431.3) hold -192.7 (TNS -18662.8)

Repair then added 1,425 hold buffers after the tree and 1,822 at global route, and setup stood at -19.9 ps. This form
was not routed.

Trunk for the slices. The tree builder built one tree for the top's registers alone, which balances its gated
branches, and the trunk fed the slice pins: root at the pin, a repeater halfway up the middle channel, the centre of
the spine, one buffer for each half and one for each column, nine buffers in all. Its delay to the slice pins plus the
slices' insertion met the register tree's latency without delay stages, and the eight slice pins arrived within 2.6 ps
of each other (13 ps with the tree). The global route's estimate of the trunk's long nets, however, saw a fast-corner
hold miss that the extracted layout did not have, and hold repair at global route added 1,190 buffers:

.. code-block:: text

   6_groute_first: func_SS setup 19.8 (TNS 0.0) ... func_FF ... hold -41.7 (TNS -1852.0)   trunk for the slices
   6_groute_first: func_SS setup 3.2 (TNS 0.0) ... func_FF ... hold -4.6 (TNS -11.5)       the tree

Results
-------

.. list-table::
   :header-rows: 1

   * - Routed engine
     - The tree
     - Trunk for the slices
     - The tree, final floorplan
   * - Port skew at SS (ps)
     - -26.9 to +25.8
     - -22.6 to +18.5
     - -43.8 to +23.6
   * - Port skew at FF (ps)
     - -8.4 to +22.7
     - -20.4 to +17.1
     - -14.4 to +24.7
   * - Slice pin arrivals at SS (ps)
     - 193.2 to 206.2
     - 182.8 to 185.4
     - 170.2 to 194.0
   * - Hold buffers at the top
     - 1,068
     - 1,792
     - 574
   * - Setup at SS, flow (ps)
     - +6.6
     - +2.5
     - +17.4
   * - Hold at FF, flow (ps)
     - 6.5
     - 14.5
     - 12.4
   * - Top cell area (um2)
     - 2,901
     - 2,946
     - 2,692

On the signed-off layouts, the tree on the floorplan that stood at 4ce92ab (sign-off's 60.3 ps of clock skew, 828 hold
buffers) and the tree on the final floorplan (the clean-checkout run at bf42593) compare as follows:

.. list-table::
   :header-rows: 1

   * - Sign-off and flat timing
     - 4ce92ab
     - bf42593
   * - Setup at SS, engine sign-off / flat (ps)
     - +16.9 / +16.6
     - +17.2 / +21.0
   * - Hold at FF, engine sign-off / flat (ps)
     - +12.3 / +12.2
     - +13.8 / +12.4
   * - Hold buffers at the top
     - 828
     - 574

The first two columns of the table above share the floorplan that stood; the last is the final floorplan of the record on global-route
overflow, with the tree. The trunk gave 4 to 5 ps less port skew at SS and a few ps more hold slack, but 724 more hold
buffers and 4 ps less setup slack. The tree stands, and the specification now describes it. Its skew targets (50 ps at
SS, 30 ps at FF, derived in the specification under Clocks) hold on the final layout, and the flat timing of the
sign-off run covers the hold paths across the boundary. The trunk remains as an option of the clock stage
(``cfg(clock_trunk)``), which is how these runs were made.

Not checked
-----------

Neither trunk layout went through the sign-off command or flat timing; their figures are the flow's and
``check-port-skew``'s. The taps form was judged at global route only.
