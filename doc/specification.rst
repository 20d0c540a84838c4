==============================
Imperatriz-RTO specification
==============================

Imperatriz-RTO is the retransmit timeout engine of an 800G scale-out NIC. The NIC sprays its traffic over 256 fabric
paths. The engine stamps every packet that the transmit pipeline sends, clears the packet's entry when its ACK arrives,
learns the round-trip time of each path, and asks the retransmit scheduler to resend a packet that has outlived its
path's timeout. It is built in ASAP7 at 1.0 GHz as a top level (``rto_engine``) around eight copies of one hardened
partition (``rto_slice``), with 64 SRAM macros, memory BIST and scan.

What is seen at the ports and registers is given in the interface document (Imperatriz-RTO interface). This document
explains how the design delivers it: the units and their pipelines, the memories, clocks, resets, modes, test, and the
floorplan with its budgets.

Data flow
=========

Send and ACK records enter on the west edge. The distributor stamps each record with the time base in the cycle in
which it moves, and broadcasts it along the spine to the slice that owns its path (slice p[2:0], local path p[7:3]).
Each slice keeps 32 rings of 32 entries, one per local path. A send writes an entry, an ACK clears it and hands a
round-trip sample to the path's histogram, and the head scanner looks at the oldest entry of one path per cycle and
expires it when it is older than the path's timeout. Expiries go back along the spine to the merge at the east edge,
which drives the retransmit requests on ``rtx``.

.. code-block:: text

     west edge                    spine (12 um)                                east edge
   send ──► port reg ─► distributor ──► slice input regs ──► ring ─► scanner ─► expiry queue ──► merge ─► rtx
   ack  ──► port reg ─┘   (stamps,      (8 slices, 2 rows)    │                                 (8 x 4 entries,
                           credits)                           └─► histogram ─► quantile          round robin)
                                                                   (timeouts back to the scanner)

Sizing
======

The number of local paths per slice, P (``PATHS_PER_SLICE``), moves the size most. The plan is 32, and 24 to 32 are
accepted; the engine then serves paths 0 to 8P-1. The build's value stands in the package ``rto_pkg`` and is chosen
from the first synthesis to come nearest 25,000 cells per slice (see the run record on synthesis). Records for a path
of 8P or more are dropped and counted.

The estimates of the requirements are about 25,000 cells per slice and 12,000 at the top, about 212,000 in all. The
limits locked for sign-off give ``cells = 50000`` for ``rto_slice`` and ``cells = 24000`` for ``rto_engine``: twice
each estimate, as a ceiling that the sign-off's cell check then allows a further 1.5 times. They are ceilings, not
planned sizes, and do not restate the estimates.

Corrected size. P is at its maximum of 32, and the first synthesis gives 20,476 cells per slice and 9,983 at the top,
so the engine measures 8 x 20,476 + 9,983 = 173,791 cells, about 174,000, against the estimate of about 212,000.
The difference is the estimate's, not a cut: every unit of the plan is built at full size, and P cannot rise above
32 without widening the path field and the record formats of the interface. The design is neither padded to the
estimate nor cut below it. The layouts add clock and repair buffers to these counts (runs/runs.csv).

The main figures for P = 32:

.. list-table::
   :header-rows: 1

   * - Item
     - Per slice
     - Derivation
   * - Ring entries
     - 1,024
     - 32 paths x 32 slots
   * - Ring storage
     - 4 x 128 x 64 bits
     - two 32-bit entries per word; 32 paths x 16 words / 4 banks = 128 words
   * - Valid bits
     - 1,024 flip-flops
     - cleared without an SRAM write
   * - Histogram storage
     - 4 x 64 x 64 bits
     - 32 paths x 32 buckets x 16 bits / 4 banks = 64 words of 4 buckets
   * - Timeout table
     - 32 x 23 bits
     - flip-flops in the quantile unit
   * - Walk copy
     - 8 x 64 bits
     - flip-flops in the quantile unit, one path's histogram
   * - Head pointers and pending marks
     - 32 x (5 + 6) bits
     -

Slice
=====

Input queues
------------

The slice registers every input at its edge (the spine hop ends in these registers). Sends and ACKs each have an
8-entry queue. An empty queue is bypassed, so a record in the input register can reach the ring in the next cycle.
Every record that leaves a queue returns a credit to the distributor. Eight entries cover the credit loop: one cycle
on the spine to the slice, one into the queue, one back to the top and one to update the counter, about five cycles.

Ring manager
------------

A ring entry holds the send stamp (24 bits), the epoch TSN[11:5] (7 bits) and the resend flag. Two entries share a
64-bit word, and the write mask selects the half. A path's ring lies in one bank, bank = local path[1:0], at words
{local path[4:2], slot[4:1]}.

Sends. A send at the head of the send queue waits while the slice holds an ACK for the same path and slot that is
stamped in the send's own cycle or earlier (in the ACK input register or the ACK queue), or that is in the read stage.
An ACK in its compare stage clears before the send looks at the valid bit a cycle later. Once no such ACK is there, the
send is refused as an overrun if the valid bit is set. Else it is written through the bank's write port, its valid bit
is set and the path's head pointer becomes the next slot. The ring's write port serves only sends, so sends never wait
for the scanner.

Order of a slot's sends and ACKs. Sends and ACKs of a slot reach the ring in the order of their stamps, an ACK first at
equal stamps. The send's side of the rule is the wait above. An ACK at the head of its queue waits while a send of its
slot stamped before it is still to be written (in the send input register, the send queue, or the check or write stage).
The bank's read enable leaves this hold out, so no new term reaches the macro's pins, and a held ACK makes a read that
it does not use. The stamps are ordered by their low 10 bits modulo 1,024, which is exact while two records of one slice
are stamped less than 512 cycles apart, and a record leaves its slice's queues within about 100 cycles of its stamp.
Every wait points to a record stamped strictly earlier, or to the read stage, which never stalls, so the earliest record
never waits for another and the rule cannot deadlock.

ACKs. An ACK needs its bank's read port. The scanner owns one bank in every cycle, so an ACK to that bank waits a
cycle. The ACK pipeline then reads the entry, registers it, and compares in the next cycle:

.. list-table:: ACK pipeline (edges from the west port)
   :header-rows: 1

   * - Edge
     - Stage
   * - 1
     - west port register (top), stamp
   * - 2
     - slice input register (spine hop)
   * - 3
     - bank grant, read address into the ring macro
   * - 4
     - read data after bank steering, registered
   * - 5
     - valid bit and epoch compare, valid bit cleared; sample and events registered

An ACK clears the entry when the valid bit is set, the epoch matches, and no send has written the same slot since the
ACK's read. The last condition keeps a late ACK from clearing a new entry that a send wrote between the ACK's read and
its compare (the stale entry data it read would still match the old epoch). The order of a slot's sends and ACKs
keeps such a send from coming, so the condition only guards that order. A clearing ACK without the resend flag gives a
round-trip sample of ACK stamp minus send stamp, which is dropped if bit 23 is set.

Head pointer. The head pointer of a path is the slot after its most recent send. Because a path sends TSN n only after
TSN n-32 is done (the interface's window rule), the valid entries of a path always lie within the 32 TSNs that end at
its newest send. Counting round the ring from the head pointer therefore meets them in TSN order, and the first valid
slot is the oldest entry. A head pointer that moved only when the scanner found an entry would go stale when a path
sends more than a ring's worth between two visits, so the send sets it.

Head scanner
------------

The scanner decides on local path c mod 32 in the cycle with time-base count c, so each path is visited every 32
cycles, half the bound of 64.

.. list-table:: Scanner pipeline (decision cycle c)
   :header-rows: 1

   * - Cycle
     - Stage
   * - c - 4
     - the path's valid bits, head pointer and pending mark registered, with the clear and write landing at that edge
   * - c - 3
     - first valid slot at or after the head pointer, registered (a clear in flight is merged by a second search)
   * - c - 2
     - read address into the bank from flip-flops, sampled at the end of the cycle
   * - c - 1
     - macro read (240 ps with derate), bank steering, data registered
   * - c
     - age = c - stamp, compare with the timeout, hazard checks, valid bit cleared, request into the expiry queue
   * - c + 1
     - slice output register
   * - c + 2
     - merge queue (east strip)
   * - c + 3
     - ``rtx`` output register

The entry expires when its age is above the path's timeout or has bit 23 set, or when the path's pending mark names
it. The scanner drops the expiry when an ACK for the same slot is between its read and its compare or compares in the
decision cycle, when the valid bit is already clear, or when a send wrote the slot after the scanner's read.

When the expiry queue is full the scanner leaves the entry valid and sets the path's pending mark with the slot. The
next visit then expires that entry without comparing its age, which may have wrapped. An ACK or an expiry that clears
the marked slot removes the mark.

Histogram unit
--------------

Each path has 32 buckets of 16 bits. A word holds four buckets, so a path's histogram is 8 words of one bank, and a
sample is a read-modify-write of one 16-bit lane. The bucket follows from the sample's leading one as the interface
gives. Samples have the bank's read port first. Back-to-back samples on one word, and a sample next to a halving write,
are forwarded from the writes in flight, because the macro returns old data when a read and a write of one address meet.

Every HALVE_PERIOD cycles the unit halves every bucket. The sweep takes a bank's read port only between two quantile
walks, so no walk sees half its words halved. After a core reset, when BIST ends, and after any write to HIST_SHIFT,
the unit writes zeros to all 64 words of each bank (banks in parallel), and the quantile unit returns every path to
TIMEOUT_DEFAULT until the path has MIN_SAMPLES new samples. Changing the shift changes what every bucket means, so old
counts cannot be kept. For example, moving HIST_SHIFT from 10 to 6 would make a bucket of 6,144 to 8,191 cycles mean
384 to 511 cycles, and every learned timeout would fall sixteenfold at the next walk.

Quantile unit
-------------

The quantile unit visits the local paths in turn. It reads a path's 8 words, sums the 32 buckets (N), finds the first
bucket b with 1024 x C(b) >= QUANTILE x N, and stores min(E(b) x MARGIN / 16, 2^23 - 1) as the path's timeout. The
products are formed over several cycles, since a walk has about 64 cycles to spare per path. The clamp below 2^23 keeps
every timeout within half the age range, so an age compare never meets a wrapped age.

N and every C(b) must come from one state of the histogram, while samples keep landing in the path's words during the
walk, since they take the bank's read port first. The walk therefore reads the words once, into a copy of the path's
histogram (8 x 64 flip-flops). The histogram unit passes every count that it writes to the walked path on to the
quantile unit, one edge after the bank takes it. Until the last word is in, the copy takes that count, and N gains one
where the word was already read and the bucket was not saturated (the written count then differs from the copy in
bit 0). The copy and N then hold the histogram as it stood in one cycle, and the search reads the copy alone. For
example, with one sample in bucket 17 and 30 in buckets 1 and 2, QUANTILE 1023 gives bucket 17 in every state until the
path holds 1,024 samples. A search whose running count took a sample in bucket 1 or 2 that its N had missed would stop
at bucket 2, a timeout 192 times too short.

A walk takes 39 cycles, or 17 for a path below MIN_SAMPLES. Samples hold a bank's read port for at most three cycles in
four, since the ring bank that they come from is the scanner's in the fourth, so a walk takes at most 63 cycles. With
one path sampled at that rate, a round of the slice's 32 paths takes at most 8 x 63 + 24 x 39 = 1,440 cycles, and about
1,900 with a halving sweep in it, within the interface's 2,048.

Expiry queue
------------

Four entries of {local path, TSN[11:0], age}, sent to the merge under credits from the top.

Top
===

Distributor
-----------

Each west port has a two-entry skid buffer, so ``send_ready`` and ``ack_ready`` come from flip-flops. The record in
the port register is stamped and, when its slice has a credit, broadcast on the spine. Each stream keeps one 4-bit
credit counter per slice.

A send is held while an ACK that moved in the same cycle or earlier is still in the distributor. Without this rule an
ACK that waits for credits of a busy slice could be overtaken by a send for the same slot, which would find the slot
valid and be refused. Sends and ACKs may be broadcast in the same cycle, and the slice's check then covers the ACK in
its input register. An ACK is also held while a send to its slice that moved in an earlier cycle waits in the skid
register for a credit, since the ACK of a send held behind a full send queue could otherwise reach the slice first. A
send that waits behind an ACK never holds that ACK, so the two rules cannot wait for each other, and each slice receives
its records in the order of their stamps.

Merge
-----

Eight 4-entry queues take the slices' expiries where the expiry buses come down from the spine, mostly in the
channel between ``u_slice_2`` and ``u_slice_3`` (Floorplan). A round-robin arbiter picks one per cycle into a
two-entry skid buffer in the east strip that drives ``rtx``, so ``rtx_ready`` goes straight into a flip-flop.

Registers and crossing
----------------------

The APB slave runs on ``pclk``. It holds the address, write data and direction of an access in registers without
reset, raises a request, and waits for the acknowledge. The request and acknowledge each cross through a two-flop
synchronizer (``rto_sync``), and the held values are qualified by them, so they are stable for at least two cycles of
the receiving clock before they are used. The register file and counters live on ``clk``. Configuration goes to the
slices as registered static buses.

Retransmit port telemetry
-------------------------

The retransmit scheduler can hold ``rtx_ready`` low, and without help the driver cannot see how long requests wait at
the east port or how old they are when they leave. Release 1.1 adds two read-only registers for this (RTX_HELD and
RTX_AGE_MAX, Imperatriz-RTO interface, Registers). They watch the port and change nothing on it: record traffic, its
throughput and both latency bounds are those of release 1.0, and no port is added.

Both are built like the event counters, whose increment paths once limited the top's setup slack, so that no new
path is longer than those that closed:

.. list-table::
   :header-rows: 1

   * - Edge
     - Where
     - Registers
   * - end of the handshake cycle t
     - east strip, beside the ``rtx`` output register
     - held tap (``rtx_valid`` and not ``rtx_ready``), moved tap (both high), age tap (the age field as it stands)
   * - t + 1
     - register file
     - held step, age step (the age tap when the moved tap is set, else zero)
   * - t + 2
     - register file
     - RTX_HELD (adds the held step), RTX_AGE_MAX (takes the age step when it is larger)

The taps load the output register's ``rtx_valid`` and age bits with one pin each. ``rtx_ready`` reaches only the held
and moved taps: its 450 ps input budget leaves about 500 ps inside the engine, which a 24-bit select and the hold
delay that a zero minimum input delay calls for would not fit together. Every
new register has a synchronous reset from the core reset, and the two results are also cleared by the counter clear
pulse, at the same edge as the other counters. The registers are read like the other counters, in the core cycle in
which the register file takes the access, so a read returns one whole value and needs no new crossing. Each read data
bit gains an or-term for the two new addresses, and the error decode an and-term that clears the error at exactly
0x04C and 0x058 (all twelve address bits compared), since both were unmapped and answered with ``apb_slverr``.

A hold of 2^32 cycles wraps RTX_HELD, as the other counters wrap. The age field is the scanner's 24-bit age, and a
request after a long hold of ``rtx`` carries the age of its decision cycle (Imperatriz-RTO interface, Expiry), so
RTX_AGE_MAX needs 24 bits and no saturation.

The change is brought into the released layout as an engineering change (Engineering changes).

BIST controller
---------------

The controller starts the eight slice sequencers together, collects their 64 fail flags, and drives ``bist_done`` and
``bist_pass``.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - func, bist
     - shift
     - Loads
   * - clk
     - ``clk``
     - 1.0 ns
     - 10 ns
     - every slice, the west, east and south strips
   * - pclk
     - ``pclk``
     - 10 ns, asynchronous to clk
     - 10 ns
     - APB slave in the south strip

The only crossings are the APB request and acknowledge with their held data, the synchronized ``bist_mode`` and
``bist_start`` inputs, and the two reset synchronizers. Each is listed in the sign-off configuration with its scheme.

``clk`` enters at the middle of the south edge. One tree, built by the tree builder from that pin, clocks the eight
slice clock pins and every register of the top, the strips' registers and the gated branches of the merge queues and
the register file among them. The tree allows for each slice's own insertion delay, which it reads from the slice's
timing views (the clock tree path of the slice's ``clk`` pin: about 136 ps at SS and 66 ps at FF).

A slice register is therefore clocked at the slice pin's arrival plus that insertion delay, and the top's registers
that talk to a slice are to be clocked at the same time. The targets are derived from the spine hop:

.. list-table::
   :header-rows: 1

   * - Item
     - Target
     - Reason
   * - Top register latency
     - slice pin arrival plus the slice's insertion delay
     - the spine hop's budget (Timing budget of a spine hop) assumes both ends on one clock edge
   * - Skew between a top port register and the slice registers it talks to, SS
     - at most 50 ps
     - 5% of the period, against about 530 ps that the 420 um hop leaves of the cycle after uncertainty and derates
   * - The same skew, FF
     - at most 30 ps
     - a hop's shortest path (clock-to-output and one repeater, about 40 ps at FF) covers the 8 ps hold uncertainty,
       the hold time and about 20 ps of skew; hold repair covers the rest

The 1.2 GHz grade of release 1.4 runs ``clk`` at 833 ps in function and memory test modes, and everything else at
the periods above. Its skew bound at SS is 5% of 833 ps, taken as 40 ps. The bound at FF stays 30 ps, since it comes
from the hop's shortest path and the hold uncertainty, which do not change with the period.

``make check-port-skew`` measures this skew on the routed engine with its parasitics. A trunk up the middle channel
and along the spine, which fed the slice pins with one buffer for each column while the top's registers had a tree of
their own, was built against this tree and left more hold buffers and less setup slack (the run record on the top's
clock), so the tree stands.

Resets
======

``rst_n`` and ``presetn`` each pass through a synchronizer of two plain flip-flops in their own domain. Both assertion
and release are therefore clocked and timed, and no flip-flop sees a reset edge that its neighbours see a cycle later.
Every other flip-flop has a synchronous reset or none, since ASAP7's scan flip-flops have no asynchronous reset.

The core reset leaves its synchronizer in two branches. The port gates take the synchronizer's last flip-flop, so that
``send_ready`` and ``ack_ready`` are one AND gate behind a flip-flop and meet their 500 ps output budget. The core logic
takes the reset one flip-flop later, where ``test_mode`` selects the ``rst_n`` pin instead, and each slice registers it
once more at its edge. The ports therefore close an edge before the logic enters reset and open only after it has left.
The APB reset reaches its logic straight from its synchronizer, with the same ``test_mode`` bypass.

Every ready output is ANDed with its domain's synchronized reset. A port therefore closes at the edge after which its
logic sees reset, and no record or access moves at a port while the logic behind it is in reset.

Minimum lengths. ``rst_n`` must stay low for 16 ``clk`` cycles. The synchronizer takes two edges to assert, the reset
reaches each slice through two more registers, and the longest state that must see it (the queues' credits, the ring
pipeline and the APB crossing's core half) needs one edge of reset. Sixteen cycles leave room for a metastable first
stage and a rounded start. ``presetn`` must stay low for 4 ``pclk`` cycles: two to assert through the synchronizer and
one to clear the APB state machine, with one to spare.

Core reset alone. The core side of the crossing answers every request that it sees during reset with an error and no
effect, because its acknowledge follows the synchronized request while reset is held. An access that the APB side
started before the core reset therefore ends with ``apb_slverr``. After release, the histograms are cleared (about 70
cycles) before the record ports open.

APB reset alone. The APB side drops its request and returns to idle. An access that the core side had already seen is
finished by the core, using the held values, which the APB reset does not touch. The APB side starts no new request
until the acknowledge of the old one has fallen.

Modes
=====

.. list-table::
   :header-rows: 1

   * - Mode
     - Held by case analysis
     - Notes
   * - func
     - test_mode = 0, scan_en = 0, bist_mode = 0
     - normal traffic
   * - shift
     - test_mode = 1
     - scan_en is timed; both clocks at 100 MHz from the tester
   * - bist
     - test_mode = 0, scan_en = 0, bist_mode = 1
     - March at 1.0 GHz through the collars; record ports closed

``bist_mode`` passes through ``rto_sync`` at the top, and every unit that reacts to it (the distributor's port gates,
the slices' drain and clear, the collars) takes the synchronized copy. Case analysis holds the port only, so the paths
after the synchronizer are timed at 1.0 GHz in every mode.

Memory test
===========

Every macro sits behind a collar (``rto_sram_collar``) that muxes its address, data, mask and enables between the
functional logic and the slice's March sequencer (``rto_mbist_seq``), compares the macro's read data with the
expected value in the cycle that the read returns, and keeps the result in a sticky fail flag. The functional read data passes through the collar's mux only, and is registered
by its consumer after bank steering.

One sequencer per slice drives its eight collars in parallel over 128 addresses; the four 64-word collars act on the
lower half only. The algorithm is March C- (10 operations per address) over a solid and a checkerboard background,
and one element with alternating write masks: about 2 x 10 x 128 + 3 x 128 = 2,944 cycles plus the pipeline, against
the bound of 10,000.

Raising ``bist_mode`` closes the record ports and lets the slices apply what they hold. The controller starts the
sequencers once every slice is drained. After ``bist_mode`` falls, the slices clear their valid bits, head pointers
and pending marks and zero the histograms before the ports open, because BIST has left March data in both memories.

The clear waits until no record is held for any slice. A record that the distributor still holds must not reach its
slice after the clear, where it would leave a valid entry behind. The top therefore keeps the slices in test mode
(``slice_bist_mode``) for three cycles after the synchronized ``bist_mode`` falls, and then until the controller's
registered drained flags show every slice drained with nothing held for it in the distributor. The three cycles cover
the two by which those flags lag and the records taken before the ports closed. The record ports stay closed over the
same three cycles, because the landed ``slice_ready`` flags lag the synchronized ``bist_mode`` by that much, and after
a short pulse they would otherwise open the ports while the slices go on to clear.

Scan
====

Scan uses muxed-D flip-flops (ASAP7's SDFH cells). A slice has S equal segments (S = 12 for P = 32). Chain k joins
segment j of bottom-row slice i with segment j of the top-row slice that faces it across the spine, so a chain crosses
the spine once, on M5 in a channel. The top's ``clk`` flip-flops and its ``pclk`` flip-flops form chains of their own,
so no chain mixes clocks. No chain holds more than 1,000 flip-flops. The chains are stitched in placement order after
global placement, and a scan shift simulation flushes every chain.

Engineering changes
===================

Release 1.0's sources as first signed off (``rtl/``, ``tb/``, ``model/``) stay as they are, and a change asked for
after its layout is made as an engineering change order (ECO) on its databases. A mend of a defect in a released
design is a patch in ``eco/mend/RELEASE`` on top of that release's sources, and the release is laid out again from
the mended sources within its frozen outline and pins. An RTL or bench change is a patch in ``eco/`` that make applies to a copy of the sources, and the copy is
synthesized as the reference of the change. Each level then has an ECO stage that reads its 1.0 final database,
leaves every placed cell where it stands, adds the new cells in the free sites nearest their loads, routes the touched
nets incrementally, and ends with fill and the final stages of release 1.0. Fill is taken out before the new cells
are placed and put back after them.

The netlist of an ECO is the 1.0 netlist with the new logic added at the fewest points. New registers and the logic
that feeds only them are copied from the synthesized patch, and a changed register of 1.0 keeps its cone and gets an
added term at its input. New flip-flops are scan flip-flops. Each goes into a ``clk`` chain of the top (chains 48 to
50) before the flip-flop where it lengthens the chain least, and no chain passes 1,000 flip-flops, so no chain mixes
clocks. New flip-flops hang on the leaf nets of the existing tree, but never on them directly: the leaves of 1.0
are near the clock slew limit of 60 ps at TT, and four extra flip-flops took some of their sinks to 61 to 108 ps. So
each group of up to twelve new flip-flops gets a clock buffer of its own among them, fed from the nearest leaf whose
clock comes from ``clk`` through buffers alone, never behind a clock gate, so that they see every edge. The leaf
then carries one pin more. A leaf whose sinks are within 40 ps of setup or 15 ps of hold counts as 30 um further
away. The ECO's repairs (repeaters on long new
wires, hold buffers) work on the new nets and cells alone: every start cell and every routed net of 1.0 is untouchable
for them.
The sign-off configurations ``rto_slice-eco`` and ``rto_engine-eco`` take the same limits as release 1.0 and a table
of what must stay unchanged since the 1.0 database.

Release 1.1 is such an ECO: the retransmit port telemetry (Retransmit port telemetry) at the top, and spare cells at
both levels.

Release 1.2 changes the top alone. It was first made as a metal-only ECO on the final database of release 1.1, from
its spare cells, and with its mends the top is laid out anew over release 1.1's slice within release 1.1's pins and
outline. While ``bist_mode`` is high the quantile walk learns timeouts from the March data in the histogram macros, and they last
until the slices clear after ``bist_mode`` falls. A driver that polls PATH_TIMEOUT could not tell them from real ones,
so a read of PATH_TIMEOUT that the core serves while READY (``ports_open``) is low now ends with an error. The term
belongs to the register file's error decode: the response flop's error input gains
``!request_write & (request_address == 0x054) & !ports_open``. ``ports_open`` is the register that STATUS.READY
reads, so a refused read and a STATUS read in the same serving cycle see the same value, and the response is held
while the acknowledge is high as before. The decode may use part of the address, since every unmapped address ends
with an error already: among mapped addresses, bits 6, 4 and 2 all high select 0x054 alone.

The metal-only ECO, whose stage runs at commit 1ac9b8d, kept the wiring of untouched nets. A net that only lost a
pin was cut, the new nets and each existing net that gained a pin were routed in a scratch database in which every
other net was held as special wiring, and the routed nets were spliced into the release 1.1 DEF, with no cell added,
moved, removed or resized. The new layout of the top needs none of this, and ``rto_engine-eco2`` freezes release
1.1's pins and outline of the top.

Release 1.4 is the 1.2 GHz grade of release 1.3. Both levels are synthesized at 833 ps and laid out anew, with the
ports, pins, outlines, register map and port budgets in picoseconds of release 1.3, so it is a drop-in at the chip.
Synthesis and the layout's repairs choose among the RVT, LVT and SLVT flavours by slack. Its function is that of
release 1.3. The RTL changes only where a path can't close by floorplan, constraints, clock, flavour or sizing (the
distributor's dispatch, the counters' next counts and a kept select at their registers). Each change is a patch in
``eco/1.4/``, applied after the release 1.3 patch. The sign-off configurations ``rto_slice-r14`` and ``rto_engine-r14``
include the grade's limits.

Every release has the same order of a slot's sends and ACKs (Ring manager, Distributor), the same quantile walk
(Quantile unit), and the same closing of the record ports and hold of the slices in test mode around ``bist_mode``
(Memory test). Releases 1.0 to 1.3 take these as patches in ``eco/mend/``, one folder per release, applied to the
release's own sources. Release 1.4 builds on release 1.3's sources without them and carries them among its own patches
in ``eco/1.4/``, with the distributor's part written onto its late select. Release 1.4's own testbench has a run for
each.

Spare cells
-----------

Spare cells let a later fix be made in the metal layers alone. They stand in groups, and each group holds:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - added or inverted terms of a decode
   * - ``INVx1``
     - 2
     - inversion, and with ``AO22x1`` a 2-input multiplexer (the kit has no multiplexer cell)
   * - ``BUFx2``
     - 1
     - a repeater or a hold delay
   * - ``AOI21x1``, ``OAI21x1``, ``AO22x1``
     - 1 each
     - and-or terms, a multiplexer
   * - ``XOR2x1``
     - 1
     - a parity or compare bit
   * - ``DFFHQNx1``
     - 1
     - one more register bit
   * - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     - constants for the fix; the low tie also holds the group's unused inputs

That is 14 cells and about 1.43 um2 a group (98 sites), all in the RVT flavor. Every input of a spare gate is tied to its group's
low tie cell, and every output is left open. The spare flip-flop's data input is tied low and its clock comes from the
nearest ungated leaf of the clock tree, so that a fix can use it without a new clock route. In a slice it joins the
leaf net itself. At the top, where the leaves are near the slew limit and some groups stand far from any leaf, each
spare flip-flop has a clock buffer of its own beside that leaf's nearest flip-flop. It is not in a scan chain,
and the scan check and the chain map list it as a spare while its data input is tied and its output open. A fix that
uses it adds a register that scan does not reach, since a scan flip-flop can't be made from it in metal. Its cells are named ``spare_G_KIND_N`` (group G), so a
script finds every spare by the prefix ``spare_``.

Groups are placed first where logic changes most: beside the ring managers, the head scanner and the quantile
control in a slice, and beside the register file, the merge and the distributor at the top. More groups are then
added where they are missing until every standard cell of the level has a complete group within 50 um (the largest
Manhattan distance from the cell's centre to any cell of the group). ``make check-spares`` measures this on the final
layout of each level.

Power
=====

Power is judged as sign-off computes it: the bench run ``workload`` gives the activity of every pin of the final
netlist, and the timer's power at TT adds the macros' fixed estimate of 2.0 mW per 128x64 and 1.2 mW per 64x64, 102.4
mW for the 64 macros. Release 1.2 takes 166.9 mW, of which 64.5 mW is standard cells: 7.52 mW in each slice and 4.06
mW at the top (runs/power_1_2.rst). In a slice, 6.6 of the 7.5 mW are clock: the flip-flops' clock pins (4.5 mW) and
the tree (2.1 mW), although most flip-flops hold their value. A ring row, for example, takes a new value about once in
130 cycles of the workload, and each of its bits about once in 3,000, yet its 38 flops take the clock in every cycle.

Release 1.3 takes at least a fifth off the standard cells, so the engine may draw at most 153.9 mW (51.5 mW of
cells). The slice carries the cut. The top's record path works in every cycle of the workload, half of its flops
are gated already, and its tree follows the slices' clock insertion delay, which a slice's gates lengthen: to keep the
top's port registers in step with the slices, the top's own registers are clocked later through more tree buffers.
The top's cells therefore keep their release 1.2 power, within 6%, and the slice's gates take more than the fifth,
as far as the first layouts of release 1.3 showed they can (runs/power_1_3.rst):

.. list-table::
   :header-rows: 1

   * - Level
     - Cells, release 1.2
     - Cells, release 1.3
     - Sign-off goal ``power_mw``
   * - ``rto_slice``
     - 7.52 mW
     - at most 4.17 mW (45% less)
     - 17.0 mW (12.83 mW of macros)
   * - ``rto_engine``, own cells
     - 4.06 mW
     - at most 4.3 mW
     - 140.3 mW (8 x 17.0 + 4.3)

Release 1.4 runs at 1.2 GHz within the envelope that the chip already carries for release 1.2, 166.9 mW on the
workload. The macros' estimates scale with the clock to 2.4 and 1.44 mW, 122.9 mW for the 64 macros, so the standard
cells may draw 44.0 mW. Release 1.3's cells would draw 38.8 mW with the clock alone scaled (3.50 mW in a slice and
4.24 mW at the top at 1.0 GHz), and the rest is left for the faster flavours and the extra hold buffers that the
shorter cycle brings. Each level's share is a goal of its own configuration:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells at 1.2 GHz
     - Sign-off goal ``power_mw``
   * - ``rto_slice``, release 1.4
     - at most 4.84 mW
     - 20.2 mW (15.36 mW of macros)
   * - ``rto_engine``, release 1.4
     - at most 5.3 mW of its own
     - 166.9 mW (8 x 20.2 + 5.3)

Clock gates. Synthesis turns every conditional load into an integrated clock gate (``ICGx1``) when four bits or more
share its enable, with at most 64 bits behind one gate and none behind a gate that the RTL instantiates (the merge
queues and the quantile table have their own). Many small gates cost more than they save: each is a sink of the
always-running tree, and each gets a branch root of its own. The gate's test enable is ``scan_en``, as for the instantiated gates, so shift clocks every flop.
An enable holds the reset or clear of its registers, so the gate is open while either is asserted. The gate's latch
closes on the rising edge, so its enable has setup and hold to the rising edge at the gate's clock pin, about 85 ps
ahead of the registers behind it. At the top, the crossing bounds between ``clk`` and ``pclk`` name the core side by its
clock in function and memory test modes, since an exception that starts at a register keeps synthesis from gating it.

Load enables. A ring row (valid bits, head and pending mark of one local path) loads on a send write, an ACK compare,
an expiry or a mark of its path, and on reset or ``state_clear``. In every other cycle its next value equals its
present one, so the enable removes only loads that change nothing. The histogram's sample registers load when the
stage before them holds a sample, and its background registers while a background read or its data is in flight.
The head scanner and the top's registers load as in release 1.2: the scanner carries a new path in every cycle, and
the top's enables that hold the core reset would keep their multiplexers behind the test-mode reset bypass.

Tree. Each gate's branch gets a root buffer of its own, so the branch roots are ``BUFx4`` rather than the ``BUFx12f``
of release 1.2.

Floorplan
=========

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
   * - Slice core
     - about 122 x 93 um at 52% utilization, resized from the first synthesis
   * - Channel between slices in a row
     - 10 um between columns 0 and 1, 11.96 um in the middle channel and between columns 2 and 3
   * - Spine
     - 12 um, also a channel between the rows
   * - West and east strips
     - 14 um each: port registers, distributor and time base in the west, the merge's request registers in the east
   * - South strip
     - 14 um: APB, crossing, BIST controller, scan and BIST port buffers
   * - Die
     - about 546 x 216 um (2.53:1)

The bottom row holds ``u_slice_0`` to ``u_slice_3`` from west to east in R0 with pins on their north edges. The top
row holds ``u_slice_4`` to ``u_slice_7`` mirrored (MX) with pins on their south edges, so slice i faces slice i+4
across the spine.

Inside a slice the eight macros stand in one row along the edge away from the spine, ring banks in the west half and
histogram banks in the east half, flush with the core edge. Their pins are all on the left edge on M4. The macros
stand in back-to-back pairs (one mirrored, MY), so four channels of about 12 um each face two pin edges, and each
collar's registers are held in the channel that its macro's pins face. The macro row sits 2.16 um above the die edge,
which puts the macros' M4 pins on the M4 track grid.

As built, the slice is 116.5 x 92.1 um with 55% of its core in cells and macros, and the engine is 528.1 x 210.3 um
(2.51:1, 111,067 um2). Both came out a little smaller than the plan, since the first synthesis gave 20,476 cells per
slice against the estimate of 25,000.

Channels and strips. Everything that crosses the spine from the south strip goes north in the middle channel, and the
merge queues stand in the channel between ``u_slice_2`` and ``u_slice_3``, where the expiry buses come down from the
spine, with some below it in the south strip and most of ``u_slice_1``'s queue in the middle channel.
Both channels are 11.96 um wide on the M5 track grid (at most 12 um), and the first 6 um of every channel above and below the spine is kept
free of cells, so that the wires that turn there have their tracks. The queues were tried in the east strip that the
plan first gave them: at 14 um there, or at 24 um, the global route overflowed on thousands of edges and setup missed
by 220 ps or more (the run record on global-route overflow). The west strip's registers take the logic that feeds
them alone, since the placer keeps cells outside a strip's group out of its box. The logic fills the band between the macros and the pin edge. Slice pins are on M5 along the spine
edge: records in at the west end, expiries out at the east end, and configuration, status, BIST, scan and clock
between them.

Routing layers. Slices route signals on M1 to M5 and the top on M1 to M7, so above a slice the top has only M6 and M7.
The global route keeps back a quarter of M2 to M5 for pin access and vias and a tenth of M6 and M7, which carry no
pins at the top.
At x = 400 um the spine carries about 373 east-west wires (two record broadcasts of about 42 bits each with their
valids and credits, the time base, and the eight 42-bit expiry buses). The 12 um spine gives about 250 M4 and 187 M6
tracks, so the broadcasts and the time base run in the spine on M4, and each expiry bus runs east on M6 over its own
row of slices (about 1,450 M6 tracks per slice), with repeaters in the channels and the spine, clear of the power
stacks. Everything that crosses the spine (scan, BIST, configuration from the south strip) runs north-south on M5 in
the channels and on M7.

Power grid
==========

A slice's grid is M1 and M2 rails with M5 straps. Its supply pins are small M5 shapes at the sites where the top's M8
stacks land, so the slice's own IR run counts the current along its straps. The top's grid is an M8/M9 mesh that drops
onto those sites and onto the top's own rows.

The 3% static IR limit is shared between the levels, since their drops add: 1% in the slice and 2% at the top. Each
macro counts its specified 2.0 mW (128x64) or 1.2 mW (64x64) at 1.0 GHz, which are estimates, and 2.4 or 1.44 mW in
the 1.2 GHz grade. The split stays the same in that grade. The kit's macro views
would add about 5.4 mW each from clock-pin energy, so the run-time views used for power carry no internal power of
their own.

Budgets
=======

.. list-table::
   :header-rows: 1

   * - Item
     - Target
     - Plan
   * - Cells
     - 25,000 per slice, 12,000 at the top (estimate)
     - 20,476 per slice and 9,983 at the top at P = 32, the maximum: about 174,000 in all (Sizing)
   * - Slice utilization
     - 52% at start
     - core sized from the first synthesis
   * - Channels
     - at most 12 um
     - 10 um, spine 12 um
   * - ACK to clear
     - at most 7 cycles
     - 5, or 6 behind the scanner
   * - Head read to request
     - at most 7 cycles
     - 5
   * - Head revisit
     - at most 64 cycles
     - 32
   * - BIST run
     - at most 10,000 cycles
     - about 2,950
   * - Scan chain
     - at most 1,000 flip-flops
     - at most 950
   * - SLVT
     - at most 35% of cells
     -
   * - SRAM pin setup slack
     - at least 40 ps
     - read data registered right after bank steering
   * - Static IR drop
     - 3% per rail
     - 1% slice plus 2% top

Timing budget of a spine hop
----------------------------

Both latency bounds count registered ports and the SRAM read, so the spine has no spare stage, and each hop must close
in one cycle. The far slice sits about four slice pitches (about 420 um) from the edge that it talks to. At SS an
optimally repeated M4 or M6 wire in ASAP7 costs roughly 60 to 80 ps per 100 um, so the 420 um hop takes about 300 ps of
wire and repeaters, plus about 60 ps of clock-to-output and 30 ps of setup, against 1,000 ps less 30 ps of uncertainty
and 5% derates. The slice's port budgets follow from this split: the source flip-flop is at the top, the capture
flip-flop is right behind the slice pin, and the slice is given the share that lies inside its outline.

At 833 ps the hop's wire and repeaters take as long as before, since a wire does not get faster with the clock, so
the share outside a slice keeps its picoseconds and the slice gives up the difference. With 263 ps for the hop at SS
with derates (three ``BUFx12f`` repeaters on 420 um of M4), the top's 95 ps of clock-to-output, its 24 ps of setup and
40 ps of skew between the trees:

.. list-table::
   :header-rows: 1

   * - Slice port
     - Outside the slice
     - Budget at 1.0 GHz
     - Budget at 833 ps
     - Left inside, after 30 ps of uncertainty
   * - Input
     - 95 + 263 + 40 = 398 ps
     - 40% (400 ps)
     - 48% (400 ps)
     - 403 ps (570 ps at 1.0 GHz)
   * - Output
     - 263 + 24 + 40 = 327 ps
     - 35% (350 ps)
     - 40% (333 ps)
     - 470 ps (620 ps at 1.0 GHz)

Every slice input lands on a register and every output leaves one, so the slice needs only a register's setup or
clock-to-output and its wire to the pin inside its share. The engine's own ports keep their budgets in picoseconds,
since the chip's wiring to the frozen pins does not change: 450 ps outside a west input leaves 353 ps inside (520 ps at
1.0 GHz), and 500 ps outside an east output leaves 303 ps (470 ps).
