=========================
Imperatriz-RTO interface
=========================

This document gives everything that can be seen at the ports and registers of ``rto_engine``: the record streams,
their timing and order, the registers, the resets, the memory test and scan. The testbench is written from it, so
every number that a test needs is stated here once.

Ports
=====

All ports but the APB group and ``presetn`` are on ``clk``. The APB group is on ``pclk``. ``rst_n``, ``presetn``,
``bist_mode`` and ``bist_start`` are asynchronous inputs and are synchronized inside.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Bits
     - Use
   * - ``clk``
     - in
     - 1
     - Core clock, 1.0 GHz in function and BIST, 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low
   * - ``pclk``
     - in
     - 1
     - APB clock, 100 MHz, asynchronous to ``clk``. The core domain does not need it, so it may stop while no access
       is in progress, and may start after the core
   * - ``presetn``
     - in
     - 1
     - APB reset, active low
   * - ``send_valid``, ``send_ready``, ``send_data``
     - in, out, in
     - 1, 1, 48
     - Send records from the transmit pipeline (west edge)
   * - ``ack_valid``, ``ack_ready``, ``ack_data``
     - in, out, in
     - 1, 1, 48
     - ACK records from the ACK parser (west edge)
   * - ``rtx_valid``, ``rtx_ready``, ``rtx_data``
     - out, in, out
     - 1, 1, 48
     - Retransmit requests to the retransmit scheduler (east edge)
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - in
     - 1 each
     - APB control (PSEL, PENABLE, PWRITE)
   * - ``apb_addr``
     - in
     - 12
     - Byte address; bits 1:0 must be zero
   * - ``apb_wdata``, ``apb_rdata``
     - in, out
     - 32 each
     - APB data
   * - ``apb_ready``, ``apb_slverr``
     - out
     - 1 each
     - PREADY and PSLVERR
   * - ``test_mode``
     - in
     - 1
     - High for scan test, and then bypasses the reset synchronizers of the logic (``send_ready`` and ``ack_ready``
       keep the synchronized core reset)
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, which also opens every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 52 each
     - Scan chains (see `Scan`_)
   * - ``bist_mode``
     - in
     - 1
     - Memory test mode; closes the record ports
   * - ``bist_start``
     - in
     - 1
     - Starts a BIST run on a rising edge (level, synchronized)
   * - ``bist_done``, ``bist_pass``
     - out
     - 1 each
     - End and result of the last BIST run

Every output is driven straight from a flip-flop, through at most the reset gate described in `Resets`_.

Records
=======

A record moves in a cycle in which valid and ready are both high. A sender must hold valid and data until the
record moves. Bits marked ignored may take any value.

.. list-table:: Send record (``send_data``)
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - Fabric path
   * - 31:8
     - TSN, the per-path transmission sequence number
   * - 32
     - Resend flag: the packet is a retransmission
   * - 47:33
     - Ignored

.. list-table:: ACK record (``ack_data``)
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - Fabric path
   * - 31:8
     - TSN of the transmission acknowledged
   * - 47:32
     - Ignored

.. list-table:: Retransmit request (``rtx_data``)
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - Fabric path
   * - 19:8
     - TSN[11:0] of the expired transmission
   * - 43:20
     - Age at expiry, in core cycles
   * - 47:44
     - Zero

Rules for the sender
--------------------

Every transmission on a path takes the next TSN, retransmissions included. A path may send TSN n only after the ACK
of TSN n-32 has been accepted at the west port, or the retransmit request for TSN n-32 has moved on ``rtx``. Under this
window rule every send is tracked. A send that breaks it can be refused (see `Overrun`_).

Three further rules keep the window exact:

- An ACK counts for the window only if it moves 8 or more cycles after its own send. An ACK that moves in the same
  cycle as its own send is stale, and one that moves 1 to 7 cycles after it may take up to 8 cycles to clear. No real
  round trip is that short.
- A core reset discards every outstanding entry, and no request will follow for them. When BIST ends, requests
  decided before the slices clear still leave on ``rtx`` once it takes them, each naming its transmission by TSN and
  age as usual. The clear discards the entries still in the rings, and no request follows for those. Every record
  accepted before ``send_ready`` and ``ack_ready`` rise again after the clear is discarded, and the sender starts every
  path's window afresh there, as it does when a core reset ends.
- A request names TSN[11:0] only, and a late ACK can free the window while the request for the same TSN still waits
  on a held ``rtx``. The scheduler therefore matches a request to the transmission with those TSN bits that was sent
  ``age`` cycles before the request was decided, not to the most recent one.

Only TSN[11:0] is stored and compared. The engine serves paths 0 to 8P-1, where P is the number of local paths per
slice (``PATHS_PER_SLICE``, read from the ID register; 32 in this build). Path p is served by slice p[2:0] as its
local path p[7:3].

Time base and ages
==================

The engine counts core cycles in a 24-bit time base that starts at 0 when the core reset ends and wraps at 2^24. Count 0
is the third core cycle after the one in which ``rst_n`` rises at the pin, or the fourth when its synchronizer resolves
late. Each cycle has a count. A record is stamped with the count of the cycle in which it moved at the west port, so
waiting inside the engine never changes a measured round-trip time. All ages and round-trip times are differences of
counts modulo 2^24.

An entry's age in a cycle with count c is c minus its send stamp. The age field of a retransmit request is the age in
the cycle in which the scanner decided to expire the entry (the decision cycle).

Tracking
========

Each path has a ring of 32 entries. The entry of TSN n sits in slot n[4:0] and holds the send stamp, the epoch n[11:5]
and the resend flag, with a valid bit.

Send
----

A send record writes its entry and sets the valid bit. The path's head pointer becomes the slot after it. A send
waits in the engine while any ACK for the same path and slot that moved at the west port in the same cycle or earlier
is still to be applied. This is case 4 below.

Overrun
-------

A send that finds its slot valid once those ACKs are applied is refused: it is dropped and counted in OVERRUN. This
happens only when the sender breaks the window rule.

ACK
---

An ACK reads its entry and compares it. It clears the entry when, at the compare, the valid bit is set, the stored
epoch equals the ACK's TSN[11:5], and no send has written the same slot since the ACK's read. It then counts in ACKED
and gives a round-trip sample (ACK stamp minus send stamp) to the path's histogram, unless the entry's resend flag
is set or the sample has bit 23 set. Any other ACK is stale: it counts in STALE_ACK and changes nothing.

Expiry
------

The head scanner decides on one local path in every cycle, in a fixed order: in the cycle with count c every slice
decides on its local path c mod 32 (a local path that the build does not have is skipped). It looks at the path's
oldest entry, which is the first valid slot at or after the head pointer, counting round the ring. The entry expires
when its age is greater than the path's timeout, or its age has bit 23 set. Expiry clears the valid bit, counts in
EXPIRED, and queues a retransmit request with the age of the decision cycle.

Only the oldest entry of a path is looked at, so a path expires at most one entry every 32 cycles. Every head is
revisited every 32 cycles.

Hazards and order
=================

Where two events meet on one entry, the outcome is as follows. The testbench tests each case.

1. ACK against expiry of the same entry. The ACK wins. The scanner drops its expiry when an ACK for the same path and
   slot has read the entry and has not yet compared it, or compares in the decision cycle, or has already cleared it.
   Seen at the ports with no other traffic, an ACK that moves at the west port in the cycle with count c - 3 or
   earlier wins over the decision in cycle c, and one that moves in cycle c - 2 or later does not: the request is sent
   and the ACK counts as stale. If the winning ACK turns out stale itself (wrong epoch), the entry stays valid and is
   looked at again 32 cycles later.
2. A send that clears and re-arms a slot. An entry cleared by an ACK and re-armed by a send between the scanner's read
   and its decision is not expired, because the data that the scanner read is no longer that entry's. Likewise an ACK
   would be stale if a send wrote its slot after the ACK's read (see ACK above), but the order of case 4 keeps any
   send from writing a slot between the read and the compare of an ACK for that slot.
3. Expiry queue full. When ``rtx`` is held and the slice's expiry queue is full, the scanner leaves the entry valid and
   marks it pending for its path. At the next visit a pending entry expires without its age being compared again, so
   no request is lost and no age wraps, however long ``rtx`` is held. The mark names the slot, and it is removed when
   that entry is cleared by an ACK or by its expiry, so it never expires a younger entry.
4. ACK and send for the same path and slot. They are applied in the order in which they moved at the west port, and
   an ACK that moves in the same cycle as a send of its slot goes first. A send is written only after every ACK of its
   slot that moved in the same cycle or earlier has been applied. An ACK that moves in a later cycle than a send of
   its slot is applied after that send is written, however long the send waits behind earlier ACKs, so an ACK never
   overtakes its own send.
5. Histogram words. Back-to-back samples on one word, a sample against the halving sweep, and a timeout computation
   that reads a word with a write pending all see the latest value. A timeout computation never straddles a halving
   sweep: it sees all 32 buckets of a path either before or after a halving. The N and every C(b) of one computation
   come from one state of the histogram, so a sample that lands during the computation counts in both or in neither.

Two records in one cycle on one stream cannot occur. Expiries of different slices leave on ``rtx`` in round-robin
order, and those of one slice in the order of their decisions.

Latency and throughput
======================

Edges are counted from the edge at which a record moves at a port (edge 1). With no other traffic:

.. list-table::
   :header-rows: 1

   * - Edge
     - ACK clear
     - Expiry
   * - 1
     - ACK moves at the west port (port register)
     - decision cycle ends: valid cleared, request queued in the slice
   * - 2
     - spine hop, slice input register
     - slice output register
   * - 3
     - read address into the ring bank
     - spine hop, merge queue in the east strip
   * - 4
     - read data registered
     - arbiter, ``rtx`` output register: ``rtx_valid`` high after this edge
   * - 5
     - epoch compare, valid bit cleared
     -

The scanner's read address enters the ring bank at the edge that ends the cycle two before the decision cycle, so
the head read to the request at the ``rtx`` port takes 5 cycles: ``rtx_valid`` first rises in the cycle with count
c + 4, where c is the decision cycle's count. The age field then tells the bench the decision cycle, and the request
is expiry_cycles = 5 after the head read.

An ACK is cleared 5 cycles after it moves at the west port. It waits one cycle more when its ring bank is the
scanner's in the cycle of its read: the scanner reads bank (c + 2) mod 4 in the cycle with count c, which is local
path (c + 2) mod 32. The worst case, ack_clear_cycles, is 6 cycles. Both are within the bound of 7.

ACK_LATENCY_MAX counts an ACK's clear from the cycle in which the ACK moved at the west port to the cycle of its
compare, both included (5 with no contention).

The engine accepts one send and one ACK in every cycle when records are spread over the paths. A slice accepts one
send per cycle. One ring bank serves ACKs in three cycles of four, so ACKs that keep hitting one bank of one slice fill
its 8-entry queue, and ``ack_ready`` then falls until the queue drains. Sends are held back only by their own credits
and by case 4. ACKs are held back by case 4 as well, while a send of their slot that moved in an earlier cycle is
still to be written, or while a send to their slice that moved in an earlier cycle waits for its credits.

Timeouts and histograms
=======================

Each path has 32 buckets of 16 bits that count its round-trip samples, saturating at 65,535. With shift s
(HIST_SHIFT) and a sample r whose leading one is bit L:

- r < 2^s falls in bucket 0;
- otherwise the bucket is 2(L - s) + 1 + r[L-1], where r[L-1] is the bit below the leading one (0 when L is 0), capped
  at 31.

So each octave above 2^s has two buckets, split at 1.5 times its lower edge. The upper edge E(b) of bucket b is 2^s
for b = 0, 1.5 x 2^(s+(b-1)/2) for odd b, and 2^(s+b/2) for even b; for example with s = 10 bucket 5 holds samples
from 4,096 to 6,143 and its edge is 6,144.

The quantile unit visits each path in turn (a walk). It reads the path's 32 buckets, and with their sum N and the
programmed quantile q (QUANTILE / 1024) finds the first bucket b whose running count C(b) meets
1024 x C(b) >= QUANTILE x N. The path's timeout becomes min(E(b) x MARGIN / 16, 2^23 - 1), rounded down. A path with N
below MIN_SAMPLES (or N = 0), and every path while CTRL.FIXED_TIMEOUT is set, uses TIMEOUT_DEFAULT instead. A write of
CTRL.FIXED_TIMEOUT or TIMEOUT_DEFAULT acts on every path from a core cycle inside the access. QUANTILE, MARGIN and
MIN_SAMPLES act at each path's next walk, and a walk in progress during the write may use the old or the new value of
each. The walks go on while FIXED_TIMEOUT is set, so clearing it gives each path the result of its last walk. Every path
gets a fresh timeout at least every 2,048 cycles while the banks are not saturated with samples and HALVE_PERIOD is 0 or
at least 2,048. With a shorter period a halving sweep can fall into every round of the walk, and the interval is then
not bounded by 2,048 cycles. PATH_TIMEOUT shows the current value of one path.

Every HALVE_PERIOD cycles (0 turns it off) every bucket of every path is halved, rounding down. After a core reset,
after BIST, and after any write to HIST_SHIFT, every bucket is set to zero and every path uses TIMEOUT_DEFAULT until it
has MIN_SAMPLES new samples. A HIST_SHIFT clear starts two core cycles after the core serves the write and lasts 66
cycles. Every round-trip sample that reaches the histograms meanwhile, or is already on its way through them, is
dropped. Record traffic goes on, and the ACKs still clear their entries and count in ACKED. Seen at the ports, an ACK
that moves at the west port from 13 core cycles before the write's setup phase to 36 core cycles after the write's
``apb_ready`` rises may lose its sample. Every other sample counts, in the histogram before the clear or in the new
one. For an ACK that clears within 8 cycles (counted as for ACK_LATENCY_MAX), the window starts no earlier than the
setup phase.

Registers
=========

Registers are 32 bits at word addresses. An access to an unmapped address, or with ``apb_addr[1:0]`` not zero, ends
with ``apb_slverr`` and has no effect. Writes to read-only registers are ignored without an error. Fields not shown
read as zero. Every register except ID lives in the core clock domain, so an access takes several ``pclk`` cycles
(``apb_ready`` low) while it crosses.

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 22 40

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x5254_0820
     - [31:16] 0x5254, [15:8] slices (8), [7:0] PATHS_PER_SLICE
   * - 0x004
     - CTRL
     - RW
     - 0
     - [0] FIXED_TIMEOUT: every path uses TIMEOUT_DEFAULT; [1] COUNTER_CLEAR: writing 1 clears the seven counters, ACK_LATENCY_MAX and RTX_AGE_MAX (reads 0)
   * - 0x008
     - STATUS
     - RO
     - --
     - [0] READY: record ports open; [1] BIST_MODE as synchronized; [2] INIT_BUSY: BIST_MODE is 0 and the slices are
       still held in test mode after it fell, or are clearing after a core reset or after BIST
   * - 0x010
     - QUANTILE
     - RW
     - 1014
     - [9:0] quantile in units of 1/1024
   * - 0x014
     - MARGIN
     - RW
     - 24
     - [7:0] timeout multiplier in units of 1/16
   * - 0x018
     - TIMEOUT_DEFAULT
     - RW
     - 65,536
     - [22:0] timeout in core cycles
   * - 0x01C
     - MIN_SAMPLES
     - RW
     - 32
     - [15:0]
   * - 0x020
     - HIST_SHIFT
     - RW
     - 8
     - [3:0] shift s; any write clears the histograms
   * - 0x024
     - HALVE_PERIOD
     - RW
     - 1,048,576
     - [31:0] core cycles between halvings (0 turns halving off). A write restarts the count, so the next halving
       comes that many cycles after it
   * - 0x030
     - SENT
     - RO
     - 0
     - Sends written into a ring
   * - 0x034
     - ACKED
     - RO
     - 0
     - ACKs that cleared an entry
   * - 0x038
     - STALE_ACK
     - RO
     - 0
     - Stale ACKs
   * - 0x03C
     - OVERRUN
     - RO
     - 0
     - Sends refused at an occupied slot
   * - 0x040
     - BAD_PATH
     - RO
     - 0
     - Records (send or ACK) for a path of 8P or more, accepted and dropped
   * - 0x044
     - EXPIRED
     - RO
     - 0
     - Entries expired
   * - 0x048
     - ACK_LATENCY_MAX
     - RO
     - 0
     - [7:0] longest clear, in cycles, of an ACK that cleared its entry since the last counter clear, saturating at
       255 (counted as in `Latency and throughput`_)
   * - 0x04C
     - RTX_HELD
     - RO
     - 0
     - Core cycles in which ``rtx_valid`` is high and ``rtx_ready`` low (release 1.1)
   * - 0x050
     - PATH_SELECT
     - RW
     - 0
     - [7:0] path shown in PATH_TIMEOUT
   * - 0x054
     - PATH_TIMEOUT
     - RO
     - --
     - [22:0] current timeout of the selected path; [31] 1 when it comes from the histogram. From release 1.2 a
       read is refused while STATUS.READY is 0 (`Modes and memory test`_)
   * - 0x058
     - RTX_AGE_MAX
     - RO
     - 0
     - [23:0] largest age field of any request that moved on ``rtx`` since the last counter clear (release 1.1)
   * - 0x060
     - BIST_CTRL
     - WO
     - 0
     - [0] START: writing 1 starts a BIST run. A write with START = 1 is refused with ``apb_slverr`` while BIST_MODE
       is low, and one with START = 0 has no effect. Reads 0
   * - 0x064
     - BIST_STATUS
     - RO
     - 0
     - [0] DONE, [1] PASS, [2] BUSY
   * - 0x068
     - BIST_FAIL_LO
     - RO
     - 0
     - Fail flags of slices 0 to 3: bit 8i+m for macro m of slice i
   * - 0x06C
     - BIST_FAIL_HI
     - RO
     - 0
     - Fail flags of slices 4 to 7: bit 8(i-4)+m

SENT to EXPIRED count events from all slices and RTX_HELD counts cycles at the east port. All seven wrap at 2^32 and
are cleared by the core reset and by CTRL.COUNTER_CLEAR, which also clears ACK_LATENCY_MAX and RTX_AGE_MAX.
Events reach the counters through a short pipeline, so an event within a few cycles of a clear may be counted
before or after it (the order is free).

RTX_HELD and RTX_AGE_MAX watch the ``rtx`` handshake at the east pins, in every mode but scan. A cycle counts in
RTX_HELD when ``rtx_valid`` is high and ``rtx_ready`` low at its closing edge, and a request moves when both are high;
RTX_AGE_MAX then takes its age field (``rtx_data[43:20]``) if that is larger. Both lag the port by two cycles. A cycle
or a request before the setup phase of the APB write that sets COUNTER_CLEAR lands before the clear, one after that
write's ``apb_ready`` lands after it, and one in between may land on either side. A read returns the value of one core
cycle inside the access. During a core reset nothing is counted, and both read 0 once it ends. RTX_HELD wraps at 2^32
like the other counters, and RTX_AGE_MAX never wraps, since an age is at most 2^24 - 1. The age is the request's age
field, so it is the age in the scanner's decision cycle modulo 2^24 (Time base and ages): it leaves out the time that
the request waited in the queues after that cycle, and an entry held pending for more than 2^24 cycles shows a
wrapped age.

Macro m of a slice, in BIST_FAIL_LO and BIST_FAIL_HI, is ring bank m for m = 0 to 3 and histogram bank m-4 for
m = 4 to 7.

Resets
======

Each reset is synchronized in its own domain by two flip-flops, so that both its assertion and its release are
clocked. Every ready output of a domain (``send_ready``, ``ack_ready`` and ``apb_ready``) is forced low by that
domain's synchronized reset, so a port closes at the edge at which its logic first sees reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Effect of this reset alone
   * - ``rst_n``
     - 16 ``clk`` cycles
     - Every entry, queue, pending mark, counter and register of the core domain returns to its reset value, and the
       histograms are cleared. ``send_ready`` and ``ack_ready`` are low from the second edge after ``rst_n`` falls
       until about 80 cycles after it rises. ``rtx_valid`` is low during reset. An APB access to any register but ID
       while the core is in reset ends with ``apb_slverr`` and has no effect.
   * - ``presetn``
     - 4 ``pclk`` cycles
     - The APB side returns to idle and ``apb_ready`` is low. An access that the core had already started is finished
       by the core. The core domain, its registers and the record ports are not affected.

An access to any register in the first ``pclk`` cycle after ``presetn`` rises is served normally (with wait states).
The first record after ``rst_n`` rises is accepted as soon as ``send_ready`` or ``ack_ready`` is high; STATUS.READY
tells the same over APB.

Modes and memory test
=====================

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
     - bist_mode
     - Clocks
   * - func
     - 0
     - 0
     - 0
     - ``clk`` 1.0 GHz, ``pclk`` 100 MHz
   * - bist
     - 0
     - 0
     - 1
     - ``clk`` 1.0 GHz, ``pclk`` 100 MHz
   * - shift
     - 1
     - 1 or 0
     - --
     - both 100 MHz from the tester

``bist_mode`` is synchronized. ``send_ready`` and ``ack_ready`` are low from the fourth core cycle after ``bist_mode``
rises at the pin (the fifth when its synchronizer resolves late) until the slices have cleared after it falls, however
short the pulse. Records already accepted are applied, and expiries still leave on ``rtx``. The scanner makes its last
decision at most 10 core cycles after ``bist_mode`` rises at the pin, and none after that until the slices have cleared
after it falls. A BIST run starts on a rising edge of ``bist_start`` or by BIST_CTRL.START, only while ``bist_mode`` is
high. It runs March C- over solid and checkerboard backgrounds and one element with alternating write masks on all 64
macros together, and takes 3,200 cycles or fewer (bound 10,000). ``bist_done`` then rises and stays high until the next
start, ``bist_pass`` is high when no macro failed, and BIST_FAIL_LO and BIST_FAIL_HI hold a flag per macro. A core reset
ends a run in progress. After it ``bist_done`` and ``bist_pass`` are low and the BIST registers read 0 until a new
start, which runs in full.

After ``bist_mode`` falls, the slices stay in test mode, applying the records that they are sent, until every slice has
drained and the distributor holds nothing for any of them. Only then is every entry, head pointer and pending mark
cleared and the histograms set to zero, as after a reset, so no record accepted before the ports closed reaches a slice
after its clear. The record ports open again about 80 cycles after the fall, and later when records were still held for
a slice. A pulse that rises and falls while the slices are still clearing after a core reset or an earlier pulse ends
within that clear, and the ports open when it ends. Counters and registers keep their values. `Rules for the sender`_
gives the requests that still leave on ``rtx`` after the clear.

While ``bist_mode`` is high the quantile walk keeps running over the March data in the histogram macros, and the
timeouts that it learns last until the slices clear after ``bist_mode`` falls. From release 1.2 a read of
PATH_TIMEOUT that the core serves while STATUS.READY is 0 ends with ``apb_slverr`` and has no effect, so no read
returns such a value. Its ``apb_rdata`` is the value that release 1.1 would have returned and carries no meaning. A
read served while READY is 1 is answered as before, and every other access, a write to PATH_TIMEOUT included, is
unchanged. READY falls two to five core cycles after ``bist_mode`` rises at the pin and stays 0 until the slices have
cleared after it falls (about 80 cycles later, or after the BIST run in progress has finished). It is also 0 while
the slices clear after a core reset.

Near a rising edge of ``bist_mode`` the outcome depends on the ``pclk`` edge at which the APB side takes the read up.
That is the edge that ends its setup phase (the first edge with ``apb_sel`` high), or the second edge after the one
that completed the previous transfer, whichever is later, so a read that follows another with no idle cycle is taken
up one edge after its setup phase. The request and ``bist_mode`` cross through two-flop synchronizers with up to 1 ns
of wire each, and the core serves the access in the cycle after its synchronized request rises.

.. list-table::
   :header-rows: 1

   * - Read taken up
     - PATH_TIMEOUT read
   * - 4 or more core cycles before ``bist_mode`` rises
     - served
   * - within 4 core cycles of the rise, either side
     - served or refused
   * - 4 or more core cycles after the rise, while ``bist_mode`` stays high
     - refused

After the fall the refusal ends when READY rises. For a ``bist_mode`` pulse of 16 core cycles or more, a PATH_TIMEOUT
read that starts after a STATUS read has returned READY = 1 is served, unless ``bist_mode`` has risen again or the core
has been reset in between, and the table above holds. A shorter pulse may end before the slices have closed, and READY
still stays 0 from its fall until the slices have cleared, as after a longer pulse. READY rises one cycle before
``send_ready`` and ``ack_ready`` when no record is waiting.

A BIST start (``bist_start`` or BIST_CTRL.START) must come at least 100 core cycles after ``rst_n`` rises, after
``bist_mode`` rises and after ``bist_done`` rises, so that the slices have finished any clear and hand their macros
over. A run started while
they still clear may outlast the clear: the slices then open while the run writes its March data, READY reads 1 during
the run, and the March data stays in the histograms after it, so PATH_TIMEOUT can return a value learned from it
without an error.

Scan
====

Scan uses muxed-D flip-flops with ``scan_en`` high to shift. There are 52 chains. Each slice holds 12 equal segments.
Chain k for k below 48 is segment k mod 12 of bottom-row slice k / 12 (slices 0 to 3) followed by the same segment of
the top-row slice facing it (slice k / 12 + 4). Chains 48 to 50 hold the top's ``clk`` flip-flops and chain 51 its
``pclk`` flip-flops. No chain holds more than 1,000 flip-flops or mixes clocks. The chains are stitched after
placement, so in RTL ``scan_out`` is low.
