Release 1.3 timed at 833 ps
===========================

Release 1.3 is signed off at 1.0 GHz. The 1.2 GHz grade of release 1.4 runs clk at 833 ps in function and memory
test modes, with the slice's port budgets at 48% in and 40% out, and scan shift stays at 10 ns. Before either level
is laid out again we timed release 1.3's routed layouts against the constraints of release 1.4
(``constraints/rto_slice_r14.*.sdc`` and ``constraints/rto_engine_r14.*.sdc``), with their extracted parasitics, so
that each later change can point at the paths that asked for it.

Every figure below comes from ``make timing-report-1.3-at-833``, which writes ``build/timing13_833``, except the
flat summary, which ``make flat-timing FLAT_DIR=build/flat13_833 FLAT_ENGINE_BUILD=build/pnr13/rto_engine
FLAT_SLICE_BUILD=build/pnr13/rto_slice FLAT_SDC_NAME=rto_engine_r14 FLAT_THREADS=4 RELEASE=1.3`` wrote to
``build/flat13_833/summary.txt``.

How it was timed
----------------

``scripts/timing/endpoints.tcl`` loads one level, one mode and one corner into the router's timer (four threads)
and writes the worst path to every endpoint, setup and hold, with its depth, clock-to-output, cell and wire delay,
clock skew and flavours. The slice is timed alone and the top with the slice's Liberty view of the same corner. The
flat design reads both netlists and each slice copy's SPEF under its instance path, as the flat timing script does.
Synthesis is timed on its netlist with ideal clocks and no wires, and placement on ``4_place.odb`` with the
flow's placement estimate (clock wires on M5), both in function mode at SS.

``scripts/timing/report.py`` sorts each endpoint into exactly one class by the first matching row of a table of
start and end names, cells and clocks. It holds each run's endpoint list to the timer's own worst slack and TNS,
and stops on a missing section or a line it cannot read (``make timing-report-bad`` shows both). No endpoint of any
run fell into the "other" class. Full tables (histograms in 25 ps bins by class and by unit, three worst paths per
class, flavour mix) are in ``classes.txt`` and ``flavors.txt`` beside ``report.txt``.

Slack of every run
------------------

.. table:: Worst slack (ps), routed layouts with extracted parasitics; setup as WNS / TNS / failing endpoints

   ==========  =================================  ============  ==============  =============
   Level       func SS setup                      func FF hold  shift SS setup  shift FF hold
   ==========  =================================  ============  ==============  =============
   rto_slice   -142.6 / -38007 / 1435 of 10305    13.3          6193.6          13.3
   rto_engine  -140.9 / -17605 / 342 of 7244      7.9           41.1            7.9
   flat        -142.6 / -320710 / 11816 of 87308  2.1           41.1            2.1
   ==========  =================================  ============  ==============  =============

Hold meets at FF and at SS, and no routed run has a failing hold endpoint. Setup at FF meets too (slice +287.8, top
+68.7, flat +72.4 ps). Memory test mode gives the same figures as function mode at every level and corner, so the
collar paths that ``bist_mode`` opens are not the worst ones. In scan shift the worst setup endpoint is the APB
crossing's 833 ps bound, which that mode keeps.

The flat figures agree with the flat timing script's own summary:

.. code-block:: text

   mode  corner  setup WNS setup TNS  top/slice  hold WNS  hold TNS  top/slice
   func  SS        -142.6 -320710.4 327/11489      20.7       0.0       0/0
   func  FF          72.4       0.0       0/0       2.1       0.0       0/0
   shift SS          41.1       0.0       0/0      20.7       0.0       0/0

Setup by class at SS
--------------------

.. table:: Function mode, SS, routed, by class (endpoints, failing, WNS in ps)

   ============================  ==================  ===============  ===================
   Class                         Slice alone         Top alone        Flat
   ============================  ==================  ===============  ===================
   ring compare and clear        1604, 1029, -142.6                   12832, 8232, -142.6
   quantile walk                 987, 30, -137.0                      7896, 240, -137.0
   head scanner age compare      115, 21, -130.5                      920, 168, -130.5
   clock gate enables            184, 43, -128.4     14, 1, -96.4     1486, 345, -128.4
   histogram read-modify-write   417, 16, -113.8                      3336, 128, -113.8
   queues and credits            895, 292, -49.8     1011, 46, -49.1  8176, 2384, -49.8
   BIST and collar               82, 4, -21.6        195, 0, 17.7     763, 32, -21.7
   west inputs (send, ack)                           163, 79, -140.9  163, 74, -135.1
   APB register file (clk side)                      281, 71, -134.8  281, 71, -134.8
   east outputs (rtx)                                134, 87, -117.1  130, 86, -111.3
   scan ports in function mode                       100, 35, -97.4   52, 24, -103.8
   spine, slice to top           94, 0, 156.3        558, 20, -68.2   556, 20, -67.6
   time base                                         25, 2, -11.0     25, 2, -11.0
   spine, top to slice           180, 0, 161.9       1488, 0, 14.8    1425, 0, 14.7
   register to macro pins        1144, 0, 64.7                        9152, 0, 64.7
   macro read to register        14, 0, 390.9                         112, 0, 390.9
   APB crossing (max delay)                          66, 0, 41.1      66, 0, 41.1
   ============================  ==================  ===============  ===================

Reset fanout, asynchronous inputs, the APB ports and the slice's own control meet and are not listed. The scan
chain's SI pins fail at one top endpoint (-16.3 ps) and ten flat ones (-20.5 ps), all fed from scan ports in
function mode. The slice's histogram by class shows where the failing mass sits. The ring's compare
and clear has 996 endpoints between -50 and 0 ps, and the send queue's entries another 292 in the same range:

.. code-block:: text

                                -150   -125   -100    -75    -50    -25      0     25     50  ...  >=200   total
   ring compare and clear          2      2      6     23    275    721     49      1      1  ...    428    1604
   quantile walk                   3      6      4      6      5      6     14     10     18  ...    847     987
   histogram read-modify-write     .      2     14      .      .      .      .      .      1  ...    324     417
   queues and credits              .      .      .      .    246     46     20    224     16  ...    274     895
   clock gate enables              1      .      .      .     35      7      2     32      7  ...     53     184

Worst paths
-----------

.. table:: Worst setup path of each failing class, func SS, routed (ps)

   ===================================================  ======  =====  =============  =====  ==========  =======
   Path                                                 Slack   Cells  Clk-q + cells  Wires  Skew        R/L/SL
   ===================================================  ======  =====  =============  =====  ==========  =======
   u_ring.compare_stamp[0] to sample_valid              -142.6  28     901.0          2.0    11.3        0/16/12
   u_quantile.product_low[6] to product_high[20]        -137.0  26     890.4          2.4    19.4        0/14/12
   u_head_scanner.snap_head[4] to find_pending          -130.5  24     889.8          6.9    6.9         0/12/12
   u_quantile.remaining[1] to clockgate$_135/ENA        -128.4  16     817.5          2.4    47.2        12/4/0
   u_histogram.bg_d_word[4] to sp_c_older[15]           -113.8  14     857.8          8.5    15.4        14/0/0
   send_in_data[7] to u_send_queue.entry_data[5][37]    -49.8   16     784.7          23.8   21.9        7/8/1
   ack_data[0] to u_distributor.send_credits[2][2]      -140.9  18     420.9 (cells)  7.4    51.8 early  0/0/18
   u_reg_file.latency_pair[0][4] to latency_maximum[3]  -134.8  21     882.9          6.8    12.5        11/7/3
   rtx_ready to u_merge.output_request[30]              -117.1  15     368.2 (cells)  22.9   60.1 early  6/0/9
   core_reset_flop_n to u_config_gate/ENA               -96.4   20     682.7          30.0   136.2       9/1/10
   u_slice_5/scan_out[0] to scan_out[12]                -97.4   3      386.9          43.5   ..          1/1/1
   u_slice_7/path_timeout[8] to selected_timeout[8]     -68.2   26     995.7          26.9   ..          2/1/23
   ===================================================  ======  =====  =============  =====  ==========  =======

Wires are at most 5% of any failing path inside a level, and the skew is 7 to 22 ps on the logic classes. The ring's
worst path is the same 28 cells at synthesis, where its clock-to-output was 50.1 ps against 91.4 ps for the scan
flop that replaced the plain one, its cells took 729.3 against 809.6 ps (22 SLVT cells then, 12 now, after the power
recovery), and the clock was ideal. A port's budget counts from the mean clock arrival, so for the west and east
inputs the skew given (early) is how far the capturing register's clock leads that mean (the input arrives 501.8 and
510.1 ps after the register's own clock edge, against a budget of 450 ps). No skew is given for the other port
paths.

Flavour mix
-----------

.. table:: Standard cells by flavour (``flavors.txt``)

   ================  ======  =====  =====  ==========
   Netlist           RVT     LVT    SLVT   SLVT share
   ================  ======  =====  =====  ==========
   Slice, routed     20436   1272   917    4.1%
   Top, routed       13866   2546   3044   15.6%
   Flat, routed      177354  12722  10380  5.2%
   Slice, synthesis  17295   1076   705    3.7%
   Slice, placement  21308   824    299    1.3%
   ================  ======  =====  =====  ==========

Only registers keep a unit's name. By those, the head scanner has the most fast cells (17.3% LVT, 6.3% SLVT), and
the ring, histogram and quantile registers are 98% RVT. The cells that carry no unit name (logic and clock tree)
hold 4.9% SLVT in the slice and 17.7% at the top. The specification's limit of 35% SLVT leaves room at both levels.

Synthesis and placement at 833 ps
---------------------------------

.. table:: Function mode, SS (WNS in ps, failing endpoints)

   ===========================  ===============  ===============  ============  =============  =============  ===========
   Class                        Slice synthesis  Slice placement  Slice routed  Top synthesis  Top placement  Top routed
   ===========================  ===============  ===============  ============  =============  =============  ===========
   Whole level                  -134.6, 266      -95.8, 808       -142.6, 1435  -215.4, 122    -135.7, 309    -140.9, 342
   ring compare and clear       -4.6, 1          -95.8, 716       -142.6, 1029
   quantile walk                -38.6, 8         -94.7, 19        -137.0, 30
   head scanner age compare     -32.7, 1         -79.7, 5         -130.5, 21
   histogram read-modify-write  70.2, 0          -93.3, 16        -113.8, 16
   register to macro pins       -134.6, 256      87.2, 0          64.7, 0
   west inputs                                                                  -215.4, 57     -135.7, 67     -140.9, 79
   queues and credits           74.1, 0          -36.2, 49        -49.8, 292    30.3, 0        -103.8, 89     -49.1, 46
   ===========================  ===============  ===============  ============  =============  =============  ===========

Synthesis misses on the collars' register-to-macro paths only because ``test_select`` drives 64 mask pins
unbuffered (749 ps through two cells), which placement repairs. For the slice's logic classes it is 100 to 185 ps
too hopeful, since its netlist has plain flops, no wires and no clock tree. Placement comes within 15 to 51 ps of
the routed result on those classes, and 100 ps on the clock gate enables, which see no tree there. At the top the
west inputs read worse at synthesis (-215.4 ps) than routed, where repair made all 18 cells of the worst path
SLVT.

What the figures ask for
------------------------

At 833 ps the slice misses by up to 143 ps in function and memory test modes, and the top by up to 141 ps. All but
one of the failing classes inside a level are held by logic depth. Their worst paths have 10 to 28 cells, and wires
take 0 to 5% and skew 1 to 5% of each path, so neither a tighter placement nor a better tree would close them:

- Ring compare and clear, quantile walk and head scanner age compare (-131 to -143 ps). These are 24 to 28 cells
  of carry chains (FAx1 and MAJx2) in a single cycle, the ring's latency and RTT subtract, the quantile's product
  and the scanner's pending search, already mostly in LVT and SLVT. Each needs about a sixth of its depth taken out,
  by a pipeline stage or a faster adder.
- Histogram read-modify-write (-114 ps). Its worst path has 14 cells, all RVT, so a flavour change may close part
  of it.
- Queues and credits (-50 ps, 292 slice endpoints). The send queue's write from ``send_in_data`` has 16 cells.
- BIST and collar (-22 ps, 4 slice endpoints). The sequencer's expected data reaches the collars' fail flags
  through 10 to 12 cells.
- Clock gate enables (-128 ps in the slice, -96 ps at the top). The slice's worst is the quantile's remaining
  count, 16 cells deep. The top's worst has 136 ps of skew, the only failing path where skew counts (16%), from
  ``core_reset_flop_n`` to the register file's configuration gate.

At the top, the west inputs (-141 ps) and ``rtx_ready`` (-117 ps) fail on 18 and 15 cells of credit sums and request
logic (421 and 368 ps), and their capturing registers are clocked 52 and 60 ps before the mean arrival that the 450
ps budget counts from. About 40% of each miss is that early clock, the rest is depth. The APB register file's
clk-side latency maximum (-135 ps) fails on 21 cells. The slice-to-top spine fails on the configuration readback of
``path_timeout`` (-68 ps), whose 26 cells lie mostly inside the slice's view. The scan outputs miss their 500 ps
output budget in function mode (-97 ps) on three cells and 44 ps of wire, which is the only failing class where wire
counts. The spine from the top into the slices meets with 14.8 ps, and the macro pins meet with 64.7 ps at the
slice, above the specification's 40 ps.

Not run
-------

Setup and hold were timed at SS and FF in every mode, and no typical corner was timed. The sign-off command was not
run at 833 ps. The macros' figures rest on their typical-only views with the 10% derate, so they are estimates.
Flavour by unit covers registers only, since the netlists keep no unit name on logic cells.