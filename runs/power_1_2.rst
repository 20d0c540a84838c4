Power of release 1.2: breakdown and idle power
==============================================

Release 1.2 draws 166.9 mW on the sign-off workload at TT (sign-off figure power_mw of ``rto_engine-eco2``). Of this,
102.4 mW is the fixed estimate of the 64 macros, 8 x 7.55 mW the standard cells of the slices and 4.06 mW those of the
top. We wanted to know where the cell power goes, how much of it follows the data, and what the engine draws when no
record moves. Two make targets answer this (``mk/power.mk``): ``make power-breakdown-1.2`` splits the sign-off power
of every instance by cell group, unit, flip-flop, clock gate and clock tree depth, and ``make power-idle-1.2``
simulates both levels' final netlists with the record ports idle and runs STA on that activity.

What was run
------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - Inputs and result
   * - ``make power-breakdown-1.2``
     - ``scripts/power/breakdown.py`` on ``build/signoff/rto_slice-eco`` (sign-off recorded at 9358fe9) and
       ``build/signoff/rto_engine-eco2`` (recorded at e77d520): instances.tsv, activity.tcl, the final netlist and
       report.json of each. Every instance was classified, and the sums equal the sign-off figures to 1e-6 mW.
       The tables below, in 9 s.
   * - ``make power-idle-1.2``
     - The stimulus ``tests/cases/power/idle_tb.sv`` on ``build/pnr/rto_engine_eco2/9_final.v`` with eight copies of
       ``build/pnr/rto_slice_eco/9_final.v`` in the simulator, then ``scripts/power/saif_pins.py`` and
       ``scripts/power/idle_power.tcl`` in OpenSTA with ``build/signoff/*/parasitics/TT.spef``. 160.6 mW, in about
       4.5 minutes.
   * - ``make power-breakdown-bad``
     - The generator on instances.tsv cut after line 40,000 and within line 45,890, on a folder without
       activity.tcl, and with a bank that matches no flop. All four failed with exit 1 and their own message.
   * - ``make power-idle-bad``
     - A window that opens before setup has ended, a net taken out of the simulator's activity and a flop taken out
       of the pin activity. All three failed as expected.

Not run: release 1.3, whose top has no sign-off folder yet, and the proposed banks, whose file is still to come.
The bank rows were tried on a trial file of three banks outside the project.

How the cells were told apart
-----------------------------

The clock network is traced from the ``clk`` and ``pclk`` ports through buffers and inverters (at their A pin) and
clock gates (at CLK) down to the clock pins of flops, macros and slices. Every traced cell carries a tree name and no
cell with a tree name is off the tree: ``clkbuf_*`` of the tree builder (``clkbuf_N_clk`` at the root,
``clkbuf_L_I_clk`` and ``clkbuf_L_I__f_clk`` on the branch levels, ``clkbuf_leaf_N_clk`` at the leaves and
``clkbuf_*__NNNNN_`` below a gate, after the gate's output net), ``clkbuf_macro_N`` of ``flow/cts.tcl``, and
``eco_clock_N`` and ``eco_spare_clock_N`` of the release 1.1 change at the top. The trunk of
``flow/clock_trunk.tcl`` (``clk_trunk_*``) is not built, since ``clock_trunk`` is 0 at both levels.

The other cells that the flow adds are known by name. ``holdN`` are the hold buffers of timing repair (``flow/cts.tcl``,
``flow/groute.tcl``, ``flow/eco.tcl``). ``rebufferN`` come from setup repair, ``load_slewN`` and ``max_lengthN`` from
the design repair, ``inputN`` and ``outputN`` from the port buffers of ``flow/place.tcl``, ``input_bufferN`` from its
buffers on held inputs, and the two ``wireN`` at the top from the repair of the release 1.1 change. A spare
(``spare_G_KIND_N``) counts as unused while each data input sits on a tie cell's net. The five spares that the release
1.2 change uses count as logic of the register block.

Spine repeaters are the buffers and inverters of the top, repair and synthesized alike, on a chain of buffers and
inverters that starts at a slice output or reaches a slice input: 2,573 rebuffer, 748 load_slew, 293 max_length, 42
output, 1 input_buffer and 203 synthesized buffers, 3,860 in all.

Units follow the RTL's instance names (``u_ring.``, ``u_distributor.`` and so on, with the flops that the slice and
the top keep at their edges as landing registers). A synthesized gate or flow buffer without such a name is shared
out equally among the units whose flops, clock gates, named cells, macro pins (collars), slice pins (spine) or output
ports its output reaches through other unnamed cells. This is an estimate of ownership, not a measurement.

Two figures are derived from activity.tcl. A flop's changes per cycle are its QN transitions per second divided by
1e9: every change of the stored value is exactly one QN transition, so we do not divide by two. A clock gate's opens
per cycle are its GCLK transitions per second divided by 2e9, since an open cycle gives one rising and one falling
edge. For a proposed bank, the busiest flop's change rate is the least that its gate must open, and the sum over its
flops (at most 1) is the most.

Results
-------

In a slice, 6.6 of the 7.55 mW of cells are clock: 2.08 mW in the tree and 4.54 mW in the flops, nearly all of it
internal power at their clock pins (their switching is 0.06 mW). Yet the data of most flops hardly moves. The ring
manager's 1,633 flops change 0.0042 times per cycle on average and draw 1.94 mW, and the record queues' 895 flops
change 0.0010 times per cycle and draw 1.08 mW, with 799 of them never changing in the run. Only the quantile unit's
768 timeout flops sit behind clock gates, which open 0.0029 times per cycle.

At the top, the 4.06 mW of cells split as follows (the registers hold 0.80 mW of the rest):

.. list-table::
   :header-rows: 1

   * - Part
     - mW
     - Share
   * - Clock tree
     - 1.423
     - 35.0%
   * - Spine repeaters
     - 0.539
     - 13.3%
   * - Distributor
     - 0.560
     - 13.8%
   * - Merge
     - 0.330
     - 8.1%
   * - The rest
     - 1.213
     - 29.9%

Our groups map exactly onto the sign-off's clock, sequential and combinational figures at both levels, once the
unused spare flops are counted as sequential as the sign-off counts them.

Idle run
--------

The stimulus releases both resets after 100 cycles, waits for ``send_ready`` and ``ack_ready`` (cycle 176), reads ID
and STATUS over APB (STATUS 0x1: READY, INIT_BUSY clear, in cycle 263), and then keeps every record input low and
``rtx_ready`` high, with both clocks running. The window runs 5,000 cycles from cycle 2,000, and the stimulus fails
if a port closes, ``rtx_valid`` or ``bist_done`` rises, or setup runs into the window. Every flop starts from a random
value. A first trial run of the same stimulus from unknown values (500 cycles, not a make target) left 39% of the
slice's nets unknown for the whole window and gave 19% fewer transitions, because unknown data masks the scanner's
and the quantile walk's toggles, so we did not use it. The ring macros' words that no send has written still read
unknown, which leaves 3,069 pins of each slice unknown for the whole window (3,499 in ``u_slice_6``).

The simulator writes the activity of every net. ``saif_pins.py`` turns it into the activity of every pin of one
level's instances, because STA's reader matches pins and not nets, and ``idle_power.tcl`` fails unless every pin on a
net was annotated. The top is run once, each slice once with its own activity, at TT with the function-mode
constraints and propagated clocks. Macros count as the specification's fixed estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - Idle
     - Workload (sign-off)
     - Difference
   * - Engine
     - 160.6 mW
     - 166.9 mW
     - -6.2 mW (-3.7%)
   * - Standard cells of the engine
     - 58.2 mW
     - 64.5 mW
     - -6.2 mW (-9.7%)
   * - Cells of one slice, mean
     - 6.88 mW
     - 7.55 mW
     - -8.8%
   * - Cells of the top
     - 3.17 mW
     - 4.06 mW
     - -22.0%

An idle engine therefore draws 96% of its workload power, and its cells 90% of theirs, because the clock does not
rest. The clock groups are within 0.05% (slice) and 0.6% (top) of the sign-off's and the flop groups within 0.9% and
6.2%, while the combinational groups fall by 68% and 84%.

What is not checked
-------------------

- Our STA setup differs from the sign-off's own power run, and the two were not compared on the same activity. The
  clock groups, whose activity is the same when idle, agree within 0.6%, which bounds that difference where it
  matters most.
- The 102.4 mW of macros is the fixed estimate at 1.0 GHz in both columns. An idle SRAM would draw less, which no
  view here can show.
- The unknown ring words hide the read data's toggles in the idle run, so its slice figure may be a little low.
- Unit shares of unnamed logic are an estimate (How the cells were told apart).
- The generator was also tried on the release 1.3 slice's sign-off folder, which needed the spare scan flops and the
  gates that synthesis names ``clockgate$_N``. A gate of that kind counts with the units of the flops behind it.
  Release 1.3 has no record here.

Generated tables
----------------

The tables below are the unchanged output of ``make power-breakdown-1.2`` (``scripts/power/breakdown.py``) and of
``make power-idle-1.2`` (``scripts/power/idle_summary.py``), from ``build/power/1.2/breakdown.rst`` and
``build/power/1.2/idle.rst``.

.. Generated by scripts/power/breakdown.py (make power-breakdown-1.2); do not edit.

Power breakdown of release 1.2
==============================

Generated from build/signoff/rto_slice-eco and build/signoff/rto_engine-eco2. Power in mW at TT on the sign-off workload.

rto_slice
---------

.. list-table:: rto_slice: sums of instances.tsv against report.json (mW)
   :header-rows: 1

   * - Figure
     - Sum here
     - Sign-off
     - Difference
   * - internal
     - 5.3582
     - 5.3582
     - +0.000000
   * - switching
     - 2.1720
     - 2.1720
     - +0.000000
   * - leakage
     - 0.0192
     - 0.0192
     - +0.000000
   * - power_mw (cells and macro estimate)
     - 20.3494
     - 20.3494
     - +0.000000

.. list-table:: rto_slice: power by cell group (mW)
   :header-rows: 1
   :widths: 28 8 10 10 10 10 24

   * - Group
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total
     - Note
   * - clock tree buffers and inverters
     - 118
     - 0.585
     - 1.492
     - 0.0060
     - 2.083
     - 
   * - clock gates
     - 32
     - 0.011
     - 0.000
     - 0.0000
     - 0.011
     - 
   * - flip-flops
     - 4435
     - 4.470
     - 0.062
     - 0.0028
     - 4.535
     - 
   * - combinational logic
     - 15940
     - 0.214
     - 0.348
     - 0.0072
     - 0.570
     - 
   * - repair and port buffers
     - 1833
     - 0.037
     - 0.231
     - 0.0029
     - 0.271
     - 
   * - hold buffers
     - 693
     - 0.035
     - 0.012
     - 0.0001
     - 0.046
     - 
   * - unused spares and ties
     - 84
     - 0.007
     - 0.000
     - 0.0000
     - 0.007
     - 
   * - macros
     - 8
     - 0.000
     - 0.026
     - 0.0000
     - 12.826
     - pin switching, and 12.8 mW fixed estimate
   * - physical cells
     - 33778
     - 0.000
     - 0.000
     - 0.0000
     - 0.000
     - 
   * - total
     - 56921
     - 5.358
     - 2.172
     - 0.0192
     - 20.349
     - 

.. list-table:: rto_slice: the same cells in sign-off's groups (mW)
   :header-rows: 1

   * - Sign-off figure
     - Cells here
     - Here
     - Sign-off
     - Difference
   * - clock_power_mw
     - clock tree and gates
     - 2.0943
     - 2.0943
     - +0.0000
   * - sequential_power_mw
     - flip-flops with the unused spare flops
     - 4.5420
     - 4.5420
     - +0.0000
   * - combinational_power_mw
     - every other standard cell
     - 0.8869
     - 0.8869
     - +0.0000

.. list-table:: rto_slice: power by unit (mW)
   :header-rows: 1
   :widths: 28 8 10 10 10 10 24

   * - Unit
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total
     - Note
   * - ring manager
     - 8960
     - 2.018
     - 0.169
     - 0.0049
     - 2.192
     - 
   * - head scanner
     - 1707
     - 0.259
     - 0.144
     - 0.0015
     - 0.405
     - 
   * - quantile
     - 2966
     - 0.357
     - 0.044
     - 0.0023
     - 0.403
     - 
   * - histogram
     - 1951
     - 0.605
     - 0.027
     - 0.0008
     - 0.633
     - 
   * - record queues
     - 3837
     - 1.109
     - 0.081
     - 0.0019
     - 1.191
     - 
   * - collars and BIST
     - 2090
     - 0.106
     - 0.132
     - 0.0003
     - 0.238
     - 
   * - ports and landing registers
     - 730
     - 0.278
     - 0.044
     - 0.0013
     - 0.324
     - 
   * - hold buffers
     - 693
     - 0.035
     - 0.012
     - 0.0001
     - 0.046
     - 
   * - clock tree
     - 118
     - 0.585
     - 1.492
     - 0.0060
     - 2.083
     - 
   * - spare cells
     - 84
     - 0.007
     - 0.000
     - 0.0000
     - 0.007
     - 
   * - macros
     - 8
     - 0.000
     - 0.026
     - 0.0000
     - 12.826
     - with the fixed estimate
   * - total
     - 23143
     - 
     - 
     - 
     - 20.349
     - 

.. list-table:: rto_slice: flip-flops by unit
   :header-rows: 1

   * - Unit
     - Flops
     - Behind a gate
     - Power (mW)
     - Each (uW)
     - Changes per cycle, mean
     - Most
     - Never change
     - QN unused
   * - ring manager
     - 1633
     - 0
     - 1.941
     - 1.19
     - 0.00416
     - 0.202
     - 294
     - 0
   * - head scanner
     - 127
     - 0
     - 0.225
     - 1.77
     - 0.221
     - 0.998
     - 24
     - 0
   * - quantile
     - 1036
     - 768
     - 0.335
     - 0.32
     - 0.00609
     - 0.415
     - 815
     - 0
   * - histogram
     - 484
     - 0
     - 0.606
     - 1.25
     - 0.0227
     - 0.419
     - 277
     - 0
   * - record queues
     - 895
     - 0
     - 1.076
     - 1.20
     - 0.00102
     - 0.202
     - 799
     - 0
   * - collars and BIST
     - 62
     - 0
     - 0.075
     - 1.21
     - 0
     - 0
     - 62
     - 0
   * - ports and landing registers
     - 198
     - 0
     - 0.277
     - 1.40
     - 0.0741
     - 0.998
     - 94
     - 0

.. list-table:: rto_slice: clock gates
   :header-rows: 1

   * - Gate
     - Flops behind
     - Open per cycle
     - Gate (uW)
     - Buffers below, power (uW)
     - Flops behind (uW)
     - Flop changes per cycle, mean
   * - u_quantile.g_entry[0].g_present.u_gate.u_cell
     - 24
     - 0.00288
     - 0.35
     - 1, 0.12
     - 0.11
     - 8.58e-06
   * - u_quantile.g_entry[10].g_present.u_gate.u_cell
     - 24
     - 0.00288
     - 0.35
     - 1, 0.13
     - 0.11
     - 8.58e-06
   * - u_quantile.g_entry[11].g_present.u_gate.u_cell
     - 24
     - 0.00288
     - 0.35
     - 1, 0.13
     - 0.11
     - 8.58e-06
   * - u_quantile.g_entry[12].g_present.u_gate.u_cell
     - 24
     - 0.00288
     - 0.35
     - 1, 0.13
     - 0.11
     - 8.58e-06
   * - u_quantile.g_entry[13].g_present.u_gate.u_cell
     - 24
     - 0.00288
     - 0.35
     - 1, 0.13
     - 0.11
     - 8.58e-06
   * - u_quantile.g_entry[14].g_present.u_gate.u_cell
     - 24
     - 0.00288
     - 0.35
     - 1, 0.13
     - 0.11
     - 8.58e-06
   * - u_quantile.g_entry[15].g_present.u_gate.u_cell
     - 24
     - 0.00288
     - 0.35
     - 1, 0.13
     - 0.11
     - 8.58e-06
   * - u_quantile.g_entry[16].g_present.u_gate.u_cell
     - 24
     - 0.00288
     - 0.35
     - 1, 0.13
     - 0.11
     - 8.58e-06
   * - u_quantile.g_entry[17].g_present.u_gate.u_cell
     - 24
     - 0.00288
     - 0.35
     - 1, 0.13
     - 0.11
     - 8.58e-06
   * - u_quantile.g_entry[18].g_present.u_gate.u_cell
     - 24
     - 0.00288
     - 0.35
     - 1, 0.13
     - 0.11
     - 8.58e-06
   * - u_quantile.g_entry[19].g_present.u_gate.u_cell
     - 24
     - 0.00288
     - 0.35
     - 1, 0.13
     - 0.11
     - 8.58e-06
   * - u_quantile.g_entry[1].g_present.u_gate.u_cell
     - 24
     - 0.00288
     - 0.35
     - 1, 0.13
     - 0.11
     - 8.58e-06
   * - u_quantile.g_entry[20].g_present.u_gate.u_cell
     - 24
     - 0.00288
     - 0.35
     - 1, 0.13
     - 0.11
     - 8.58e-06
   * - u_quantile.g_entry[21].g_present.u_gate.u_cell
     - 24
     - 0.00288
     - 0.35
     - 1, 0.13
     - 0.11
     - 8.58e-06
   * - u_quantile.g_entry[22].g_present.u_gate.u_cell
     - 24
     - 0.00288
     - 0.35
     - 1, 0.13
     - 0.11
     - 8.58e-06
   * - u_quantile.g_entry[23].g_present.u_gate.u_cell
     - 24
     - 0.00288
     - 0.35
     - 1, 0.13
     - 0.11
     - 8.58e-06
   * - u_quantile.g_entry[24].g_present.u_gate.u_cell
     - 24
     - 0.00288
     - 0.35
     - 1, 0.13
     - 0.11
     - 8.58e-06
   * - u_quantile.g_entry[25].g_present.u_gate.u_cell
     - 24
     - 0.00288
     - 0.35
     - 1, 0.13
     - 0.11
     - 8.58e-06
   * - u_quantile.g_entry[26].g_present.u_gate.u_cell
     - 24
     - 0.00288
     - 0.35
     - 1, 0.13
     - 0.11
     - 8.58e-06
   * - u_quantile.g_entry[27].g_present.u_gate.u_cell
     - 24
     - 0.00282
     - 0.35
     - 1, 0.13
     - 0.11
     - 8.58e-06
   * - u_quantile.g_entry[28].g_present.u_gate.u_cell
     - 24
     - 0.00282
     - 0.35
     - 1, 0.13
     - 0.11
     - 8.58e-06
   * - u_quantile.g_entry[29].g_present.u_gate.u_cell
     - 24
     - 0.00282
     - 0.35
     - 1, 0.13
     - 0.11
     - 8.58e-06
   * - u_quantile.g_entry[2].g_present.u_gate.u_cell
     - 24
     - 0.00288
     - 0.35
     - 1, 0.13
     - 0.11
     - 8.58e-06
   * - u_quantile.g_entry[30].g_present.u_gate.u_cell
     - 24
     - 0.00282
     - 0.35
     - 1, 0.13
     - 0.11
     - 8.58e-06
   * - u_quantile.g_entry[31].g_present.u_gate.u_cell
     - 24
     - 0.00282
     - 0.35
     - 1, 0.13
     - 0.11
     - 8.58e-06
   * - u_quantile.g_entry[3].g_present.u_gate.u_cell
     - 24
     - 0.00288
     - 0.35
     - 1, 0.13
     - 0.11
     - 8.58e-06
   * - u_quantile.g_entry[4].g_present.u_gate.u_cell
     - 24
     - 0.00288
     - 0.35
     - 1, 0.13
     - 0.11
     - 8.58e-06
   * - u_quantile.g_entry[5].g_present.u_gate.u_cell
     - 24
     - 0.00288
     - 0.35
     - 1, 0.13
     - 0.11
     - 8.58e-06
   * - u_quantile.g_entry[6].g_present.u_gate.u_cell
     - 24
     - 0.00288
     - 0.35
     - 1, 0.13
     - 0.11
     - 8.58e-06
   * - u_quantile.g_entry[7].g_present.u_gate.u_cell
     - 24
     - 0.00288
     - 0.35
     - 1, 0.13
     - 0.11
     - 8.58e-06
   * - u_quantile.g_entry[8].g_present.u_gate.u_cell
     - 24
     - 0.00288
     - 0.35
     - 1, 0.13
     - 0.11
     - 8.58e-06
   * - u_quantile.g_entry[9].g_present.u_gate.u_cell
     - 24
     - 0.00288
     - 0.35
     - 1, 0.13
     - 0.11
     - 8.58e-06

.. list-table:: rto_slice: clock tree of clk by depth from the port
   :header-rows: 1

   * - Depth
     - Buffers and inverters
     - Gates
     - Their power (mW)
     - Flop clock pins
     - Those flops (mW)
     - Macro and slice clock pins
   * - 1
     - 1
     - 0
     - 0.0173
     - 0
     - 0.0000
     - 0
   * - 2
     - 5
     - 0
     - 0.0930
     - 0
     - 0.0000
     - 0
   * - 3
     - 12
     - 32
     - 0.2141
     - 0
     - 0.0000
     - 0
   * - 4
     - 68
     - 0
     - 1.7658
     - 0
     - 0.0000
     - 0
   * - 4 below a gate
     - 32
     - 0
     - 0.0041
     - 0
     - 0.0000
     - 0
   * - 5
     - 0
     - 0
     - 0.0000
     - 3673
     - 4.5386
     - 16
   * - 5 below a gate
     - 0
     - 0
     - 0.0000
     - 768
     - 0.0034
     - 0

.. list-table:: rto_slice: cells by name and group
   :header-rows: 1
   :widths: 24 8 68

   * - Name
     - Cells
     - Groups
   * - clkbuf
     - 47
     - clock tree buffers and inverters 47
   * - clkbuf_leaf
     - 63
     - clock tree buffers and inverters 63
   * - clkbuf_macro
     - 8
     - clock tree buffers and inverters 8
   * - hold
     - 693
     - hold buffers 693
   * - input
     - 193
     - repair and port buffers 193
   * - input_buffer
     - 3
     - repair and port buffers 3
   * - load_slew
     - 2
     - repair and port buffers 2
   * - named in the RTL
     - 4477
     - flip-flops 4435, clock gates 32, macros 8, combinational logic 2
   * - output
     - 104
     - repair and port buffers 104
   * - rebuffer
     - 1531
     - repair and port buffers 1531
   * - spare
     - 84
     - unused spares and ties 84
   * - synthesized, ``_N_``
     - 15938
     - combinational logic 15938
   * - named as tree cells, not on the traced tree
     - 0
     - 
   * - on the traced tree, named otherwise
     - 0
     - 

rto_engine
----------

.. list-table:: rto_engine: sums of instances.tsv against report.json (mW)
   :header-rows: 1

   * - Figure
     - Sum here
     - Sign-off
     - Difference
   * - internal
     - 2.6339
     - 2.6339
     - +0.000000
   * - switching
     - 1.3661
     - 1.3661
     - +0.000000
   * - leakage
     - 0.0637
     - 0.0637
     - +0.000000
   * - power_mw (cells and slices)
     - 166.8586
     - 166.8586
     - +0.000000

.. list-table:: rto_engine: power by cell group (mW)
   :header-rows: 1
   :widths: 28 8 10 10 10 10 24

   * - Group
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total
     - Note
   * - clock tree buffers and inverters
     - 290
     - 0.646
     - 0.769
     - 0.0075
     - 1.423
     - 
   * - clock gates
     - 9
     - 0.003
     - 0.000
     - 0.0000
     - 0.003
     - 
   * - flip-flops
     - 2748
     - 1.615
     - 0.045
     - 0.0024
     - 1.662
     - 
   * - combinational logic
     - 7688
     - 0.082
     - 0.091
     - 0.0112
     - 0.185
     - 
   * - repair and port buffers
     - 6922
     - 0.218
     - 0.454
     - 0.0424
     - 0.715
     - 
   * - hold buffers
     - 593
     - 0.025
     - 0.006
     - 0.0003
     - 0.031
     - 
   * - unused spares and ties
     - 513
     - 0.044
     - 0.000
     - 0.0000
     - 0.044
     - 
   * - macros
     - 8
     - 0.000
     - 0.000
     - 0.0000
     - 162.795
     - 8 slices at 20.349 mW
   * - physical cells
     - 89792
     - 0.000
     - 0.000
     - 0.0000
     - 0.000
     - 
   * - total
     - 108563
     - 2.634
     - 1.366
     - 0.0637
     - 166.859
     - 

.. list-table:: rto_engine: the same cells in sign-off's groups (mW)
   :header-rows: 1

   * - Sign-off figure
     - Cells here
     - Here
     - Sign-off
     - Difference
   * - clock_power_mw
     - clock tree and gates
     - 1.4261
     - 1.4261
     - +0.0000
   * - sequential_power_mw
     - flip-flops with the unused spare flops
     - 1.7067
     - 1.7067
     - +0.0000
   * - combinational_power_mw
     - every other standard cell
     - 0.9309
     - 0.9309
     - +0.0000

.. list-table:: rto_engine: power by unit (mW)
   :header-rows: 1
   :widths: 28 8 10 10 10 10 24

   * - Unit
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total
     - Note
   * - distributor
     - 1120
     - 0.464
     - 0.093
     - 0.0025
     - 0.560
     - 
   * - merge
     - 6566
     - 0.271
     - 0.032
     - 0.0261
     - 0.330
     - 
   * - registers
     - 4614
     - 0.719
     - 0.071
     - 0.0112
     - 0.802
     - 
   * - time base
     - 210
     - 0.066
     - 0.005
     - 0.0004
     - 0.072
     - 
   * - BIST controller
     - 637
     - 0.129
     - 0.005
     - 0.0007
     - 0.135
     - 
   * - landing registers and resets
     - 359
     - 0.127
     - 0.002
     - 0.0006
     - 0.129
     - 
   * - spine repeaters
     - 3861
     - 0.143
     - 0.381
     - 0.0145
     - 0.539
     - 
   * - hold buffers
     - 593
     - 0.025
     - 0.006
     - 0.0003
     - 0.031
     - 
   * - clock tree
     - 290
     - 0.646
     - 0.769
     - 0.0075
     - 1.423
     - 
   * - spare cells
     - 513
     - 0.044
     - 0.000
     - 0.0000
     - 0.044
     - 
   * - slices
     - 8
     - 0.000
     - 0.000
     - 0.0000
     - 162.795
     - each as in the slice's tables
   * - total
     - 18771
     - 
     - 
     - 
     - 166.859
     - 

.. list-table:: rto_engine: the top's standard cells (mW)
   :header-rows: 1

   * - Part
     - Power
     - Share (%)
   * - clock tree
     - 1.423
     - 35.0
   * - spine repeaters
     - 0.539
     - 13.3
   * - distributor
     - 0.560
     - 13.8
   * - merge
     - 0.330
     - 8.1
   * - the rest
     - 1.213
     - 29.9
   * - standard cells of the top
     - 4.064
     - 100.0

.. list-table:: rto_engine: flip-flops by unit
   :header-rows: 1

   * - Unit
     - Flops
     - Behind a gate
     - Power (mW)
     - Each (uW)
     - Changes per cycle, mean
     - Most
     - Never change
     - QN unused
   * - distributor
     - 283
     - 0
     - 0.425
     - 1.50
     - 0.156
     - 0.9
     - 65
     - 0
   * - merge
     - 1495
     - 1312
     - 0.247
     - 0.17
     - 0.0018
     - 0.0742
     - 675
     - 0
   * - registers
     - 721
     - 102
     - 0.682
     - 0.95
     - 0.0218
     - 0.998
     - 437
     - 0
   * - time base
     - 48
     - 0
     - 0.065
     - 1.35
     - 0.0832
     - 0.998
     - 20
     - 0
   * - BIST controller
     - 103
     - 0
     - 0.125
     - 1.22
     - 1.07e-05
     - 0.000137
     - 95
     - 0
   * - landing registers and resets
     - 98
     - 0
     - 0.117
     - 1.20
     - 2.31e-05
     - 0.000137
     - 74
     - 0

.. list-table:: rto_engine: clock gates
   :header-rows: 1

   * - Gate
     - Flops behind
     - Open per cycle
     - Gate (uW)
     - Buffers below, power (uW)
     - Flops behind (uW)
     - Flop changes per cycle, mean
   * - u_merge.g_queue[0].u_queue_gate.u_cell
     - 164
     - 0.00762
     - 0.37
     - 17, 1.79
     - 1.67
     - 0.000371
   * - u_merge.g_queue[1].u_queue_gate.u_cell
     - 164
     - 0.00769
     - 0.37
     - 18, 1.40
     - 1.71
     - 0.000374
   * - u_merge.g_queue[2].u_queue_gate.u_cell
     - 164
     - 0.00755
     - 0.37
     - 9, 0.99
     - 1.65
     - 0.000373
   * - u_merge.g_queue[3].u_queue_gate.u_cell
     - 164
     - 0.00755
     - 0.37
     - 7, 1.06
     - 1.65
     - 0.000366
   * - u_merge.g_queue[4].u_queue_gate.u_cell
     - 164
     - 0.00783
     - 0.37
     - 9, 0.93
     - 1.72
     - 0.000412
   * - u_merge.g_queue[5].u_queue_gate.u_cell
     - 164
     - 0.00838
     - 0.37
     - 9, 1.07
     - 1.83
     - 0.000412
   * - u_merge.g_queue[6].u_queue_gate.u_cell
     - 164
     - 0.00845
     - 0.38
     - 19, 2.10
     - 1.86
     - 0.000418
   * - u_merge.g_queue[7].u_queue_gate.u_cell
     - 164
     - 0.00783
     - 0.37
     - 18, 1.62
     - 1.72
     - 0.000375
   * - u_regs.u_reg_file.u_config_gate.u_cell
     - 102
     - 0.0024
     - 0.36
     - 7, 0.55
     - 0.37
     - 4.17e-05

.. list-table:: rto_engine: clock tree of clk by depth from the port
   :header-rows: 1

   * - Depth
     - Buffers and inverters
     - Gates
     - Their power (mW)
     - Flop clock pins
     - Those flops (mW)
     - Macro and slice clock pins
   * - 1
     - 1
     - 0
     - 0.0144
     - 0
     - 0.0000
     - 0
   * - 2
     - 1
     - 0
     - 0.0258
     - 0
     - 0.0000
     - 0
   * - 3
     - 2
     - 0
     - 0.0300
     - 0
     - 0.0000
     - 0
   * - 4
     - 4
     - 0
     - 0.0639
     - 0
     - 0.0000
     - 0
   * - 5
     - 11
     - 1
     - 0.1153
     - 0
     - 0.0000
     - 0
   * - 6
     - 7
     - 2
     - 0.0731
     - 0
     - 0.0000
     - 8
   * - 6 below a gate
     - 1
     - 0
     - 0.0003
     - 0
     - 0.0000
     - 0
   * - 7
     - 11
     - 2
     - 0.0879
     - 0
     - 0.0000
     - 0
   * - 7 below a gate
     - 4
     - 0
     - 0.0007
     - 0
     - 0.0000
     - 0
   * - 8
     - 22
     - 4
     - 0.1343
     - 0
     - 0.0000
     - 0
   * - 8 below a gate
     - 16
     - 0
     - 0.0012
     - 0
     - 0.0000
     - 0
   * - 9
     - 49
     - 0
     - 0.5496
     - 0
     - 0.0000
     - 0
   * - 9 below a gate
     - 37
     - 0
     - 0.0037
     - 0
     - 0.0000
     - 0
   * - 10
     - 49
     - 0
     - 0.2745
     - 908
     - 1.2097
     - 0
   * - 10 below a gate
     - 55
     - 0
     - 0.0056
     - 430
     - 0.0038
     - 0
   * - 11
     - 14
     - 0
     - 0.0372
     - 363
     - 0.4555
     - 0
   * - 11 below a gate
     - 0
     - 0
     - 0.0000
     - 984
     - 0.0104
     - 0
   * - 12
     - 0
     - 0
     - 0.0000
     - 14
     - 0.0167
     - 0

.. list-table:: rto_engine: clock tree of pclk by depth from the port
   :header-rows: 1

   * - Depth
     - Buffers and inverters
     - Gates
     - Their power (mW)
     - Flop clock pins
     - Those flops (mW)
     - Macro and slice clock pins
   * - 1
     - 1
     - 0
     - 0.0020
     - 0
     - 0.0000
     - 0
   * - 2
     - 5
     - 0
     - 0.0067
     - 0
     - 0.0000
     - 0
   * - 3
     - 0
     - 0
     - 0.0000
     - 86
     - 0.0107
     - 0

.. list-table:: rto_engine: cells by name and group
   :header-rows: 1
   :widths: 24 8 68

   * - Name
     - Cells
     - Groups
   * - clkbuf
     - 89
     - clock tree buffers and inverters 89
   * - clkbuf_leaf
     - 153
     - clock tree buffers and inverters 153
   * - eco_clock
     - 11
     - clock tree buffers and inverters 11
   * - eco_spare_clock
     - 37
     - clock tree buffers and inverters 37
   * - hold
     - 593
     - hold buffers 593
   * - input
     - 96
     - repair and port buffers 96
   * - input_buffer
     - 59
     - repair and port buffers 59
   * - load_slew
     - 1509
     - repair and port buffers 1509
   * - max_length
     - 309
     - repair and port buffers 309
   * - named in the RTL
     - 2767
     - flip-flops 2748, clock gates 9, macros 8, combinational logic 2
   * - output
     - 129
     - repair and port buffers 129
   * - rebuffer
     - 4818
     - repair and port buffers 4818
   * - release 1.1 change, ``eco_``
     - 311
     - combinational logic 311
   * - spare
     - 518
     - unused spares and ties 513, combinational logic 5
   * - synthesized, ``_N_``
     - 7370
     - combinational logic 7370
   * - wire
     - 2
     - repair and port buffers 2
   * - named as tree cells, not on the traced tree
     - 0
     - 
   * - on the traced tree, named otherwise
     - 0
     - 

Spine repeaters of rto_engine: 1 input_buffer, 748 load_slew, 293 max_length, 42 output, 2573 rebuffer, 203 synthesized, ``_N_``.

.. Generated by scripts/power/idle_summary.py (make power-idle-1.2); do not edit.

Idle power
==========

Power in mW at TT over 5000 idle cycles, with each macro at its fixed estimate (12.8 mW a slice).

.. list-table:: Idle power by instance (mW)
   :header-rows: 1

   * - Instance
     - Clock
     - Sequential
     - Combinational
     - Macro pins
     - Cells
     - With macros
   * - u_slice_0
     - 2.094
     - 4.503
     - 0.283
     - 0.0000
     - 6.880
     - 19.680
   * - u_slice_1
     - 2.094
     - 4.504
     - 0.284
     - 0.0000
     - 6.881
     - 19.681
   * - u_slice_2
     - 2.094
     - 4.504
     - 0.294
     - 0.0000
     - 6.891
     - 19.691
   * - u_slice_3
     - 2.094
     - 4.504
     - 0.290
     - 0.0000
     - 6.887
     - 19.687
   * - u_slice_4
     - 2.094
     - 4.503
     - 0.281
     - 0.0000
     - 6.877
     - 19.677
   * - u_slice_5
     - 2.094
     - 4.504
     - 0.287
     - 0.0000
     - 6.884
     - 19.684
   * - u_slice_6
     - 2.094
     - 4.496
     - 0.284
     - 0.0000
     - 6.874
     - 19.674
   * - u_slice_7
     - 2.094
     - 4.503
     - 0.282
     - 0.0000
     - 6.878
     - 19.678
   * - top (rto_engine)
     - 1.419
     - 1.600
     - 0.150
     - 
     - 3.169
     - 3.169
   * - engine
     - 
     - 
     - 
     - 
     - 
     - 160.623

.. list-table:: Idle against the sign-off workload (mW)
   :header-rows: 1

   * - Figure
     - Idle
     - Workload (sign-off)
     - Difference
     - Difference (%)
   * - slice standard cells, mean of the instances
     - 6.882
     - 7.549
     - -0.668
     - -8.8
   * - top standard cells
     - 3.169
     - 4.064
     - -0.895
     - -22.0
   * - engine
     - 160.623
     - 166.859
     - -6.236
     - -3.7
   * - slice clock group, mean
     - 2.094
     - 2.094
     - -0.001
     - -0.0
   * - top clock group
     - 1.419
     - 1.426
     - -0.008
     - -0.5
   * - slice sequential group, mean
     - 4.503
     - 4.542
     - -0.039
     - -0.9
   * - top sequential group
     - 1.600
     - 1.707
     - -0.106
     - -6.2
   * - slice combinational group, mean
     - 0.285
     - 0.887
     - -0.601
     - -67.8
   * - top combinational group
     - 0.150
     - 0.931
     - -0.781
     - -83.9
